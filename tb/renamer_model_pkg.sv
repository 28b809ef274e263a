package renamer_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LIST_SLOTS = 4096;
  localparam int CHECKPOINTS = 64;
  localparam int BUFFER_ENTRIES = 2;

  // a group from its take at A to its transfer on the allocate port
  typedef struct {
    int take;
    int first;
    int count;
    int dests_int;
    int dests_fp;
    bit branch;
    int stage;
    int entered;
  } taken_t;

  // stages A to N move together and hold only while both output buffer entries are full,
  // whatever alloc_ready does
  class rename_pipeline;

    taken_t groups [$];
    int buffered;
    int entering;
    int leaving;

    function new();
      clear();
    endfunction

    function void clear();
      groups.delete();
      buffered = 0;
      entering = 0;
      leaving = 0;
    endfunction

    function bit stalled();
      return buffered == BUFFER_ENTRIES;
    endfunction

    // a group fires at N on its third cycle out of A and is shown from the next cycle
    function void advance(int cycle);
      entering = 0;
      leaving = 0;
      if (stalled()) return;
      foreach (groups[i]) begin
        if (groups[i].stage < 3) begin
          groups[i].stage++;
          if (groups[i].stage == 3) begin
            groups[i].entered = cycle;
            entering++;
          end
        end
      end
    endfunction

    function void take(taken_t group);
      group.stage = 0;
      group.entered = -1;
      groups.push_back(group);
    endfunction

    function bit head_buffered(int cycle);
      return groups.size() > 0 && groups[0].stage == 3 && groups[0].entered < cycle;
    endfunction

    function taken_t transfer();
      leaving++;
      return groups.pop_front();
    endfunction

    function void end_cycle();
      buffered = buffered + entering - leaving;
      entering = 0;
      leaving = 0;
    endfunction

  endclass

  // free list positions are absolute and never reused, so a restored head finds
  // the tags that were there when its checkpoint was taken
  class rename_state;

    int free_tags;

    logic [7:0] map [2][32];
    logic [7:0] list_tag [2][LIST_SLOTS];
    int list_visible [2][LIST_SLOTS];
    int head [2];
    int tail [2];

    logic [7:0] checkpoint_map [CHECKPOINTS][2][32];
    int checkpoint_head [CHECKPOINTS][2];
    int checkpoint_visible [CHECKPOINTS];
    int oldest;
    int next;

    function new(int tags);
      free_tags = tags;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 32; r++) begin
          map[c][r] = 8'(r);
        end
        for (int p = 0; p < free_tags; p++) begin
          list_tag[c][p] = 8'(32 + p);
          list_visible[c][p] = 0;
        end
        head[c] = 0;
        tail[c] = free_tags;
      end
      for (int k = 0; k < CHECKPOINTS; k++) begin
        checkpoint_visible[k] = 0;
      end
      oldest = 0;
      next = 0;
    endfunction

    function int tags_free(int cls);
      return tail[cls] - head[cls];
    endfunction

    // tags of a class that a group taken in this cycle may use
    function int tags_available(int cls, int cycle);
      int count = tail[cls] - head[cls];
      for (int p = tail[cls] - 1; p >= head[cls]; p--) begin
        if (list_visible[cls][p % LIST_SLOTS] <= cycle) break;
        count--;
      end
      return count;
    endfunction

    function int checkpoints_free();
      return CHECKPOINTS - (next - oldest);
    endfunction

    // freed checkpoints count only from the second cycle after their free
    function int checkpoints_available(int cycle);
      int count = CHECKPOINTS - (next - oldest);
      for (int a = oldest - 1; a >= 0 && a >= oldest - CHECKPOINTS; a--) begin
        if (checkpoint_visible[a % CHECKPOINTS] <= cycle) break;
        count--;
      end
      return count;
    endfunction

    function bit allocate(int cls, int cycle, output logic [7:0] tag);
      tag = 8'h00;
      if (head[cls] == tail[cls]) return 1'b0;
      if (list_visible[cls][head[cls] % LIST_SLOTS] > cycle) return 1'b0;
      tag = list_tag[cls][head[cls] % LIST_SLOTS];
      head[cls]++;
      return 1'b1;
    endfunction

    // returns 0 when the list would overrun the oldest recorded head
    function bit give_back(int cls, logic [7:0] tag, int cycle);
      int low = (next > oldest) ? checkpoint_head[oldest % CHECKPOINTS][cls] : head[cls];
      if (tail[cls] - low >= LIST_SLOTS) return 1'b0;
      list_tag[cls][tail[cls] % LIST_SLOTS] = tag;
      list_visible[cls][tail[cls] % LIST_SLOTS] = cycle + 2;
      tail[cls]++;
      return 1'b1;
    endfunction

    function bit holds_tag(int cls, logic [7:0] tag);
      for (int r = 0; r < 32; r++) begin
        if (map[cls][r] == tag) return 1'b1;
      end
      return 1'b0;
    endfunction

    // map and heads at the start of a group, or -1 with none free
    function int take_checkpoint(int cycle);
      int index;
      if (checkpoints_available(cycle) < 1) return -1;
      index = next % CHECKPOINTS;
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 32; r++) begin
          checkpoint_map[index][c][r] = map[c][r];
        end
        checkpoint_head[index][c] = head[c];
      end
      next++;
      return next - 1;
    endfunction

    function void free_checkpoint(int cycle);
      checkpoint_visible[oldest % CHECKPOINTS] = cycle + 2;
      oldest++;
    endfunction

    // younger checkpoints are freed, and a later redirect may name any checkpoint still live
    function bit restore(int checkpoint);
      int index = checkpoint % CHECKPOINTS;
      if (checkpoint < oldest || checkpoint >= next) return 1'b0;
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 32; r++) begin
          map[c][r] = checkpoint_map[index][c][r];
        end
        head[c] = checkpoint_head[index][c];
      end
      next = checkpoint + 1;
      return 1'b1;
    endfunction

  endclass

  // level crossing between the clocks
  class crossing_level;

    bit value;
    bit previous;
    realtime changed;

    function new(bit start);
      value = start;
      previous = start;
      changed = -1.0;
    endfunction

    function void set(bit next, realtime now);
      if (next == value) return;
      previous = value;
      value = next;
      changed = now;
    endfunction

    // an edge of the other clock at the instant of a change sees the old value, as it
    // does in simulation of the RTL
    function bit sampled(realtime now);
      return changed == now ? previous : value;
    endfunction

  endclass

  // the core's control-valid flag and the request and acknowledge handshake that
  // sets it, edge by edge in both domains, with control_wait (CONTROL bit 8) the
  // inverse of the flag after the APB side's two-flop synchronizer
  class control_handshake;

    // core domain
    bit            core_pin;
    int            core_release_edges;
    crossing_level core_reset;
    crossing_level flag;
    crossing_level acknowledge;
    bit            request_seen [2];

    // apb domain
    int            apb_release_edges;
    crossing_level request;
    bit            reset_seen [2];
    bit            flag_seen [2];
    bit            acknowledge_seen [2];
    bit            access_taken;
    bit            access_finished;
    bit            resend;

    function new();
      core_pin = 1'b0;
      core_release_edges = 0;
      core_reset = new(1'b1);
      flag = new(1'b0);
      acknowledge = new(1'b0);
      request_seen = '{1'b0, 1'b0};
      apb_release_edges = 0;
      request = new(1'b0);
      reset_seen = '{1'b1, 1'b1};
      flag_seen = '{1'b0, 1'b0};
      acknowledge_seen = '{1'b0, 1'b0};
      access_taken = 1'b0;
      access_finished = 1'b0;
      resend = 1'b1;
    endfunction

    // reads of core registers and valid CONTROL writes cross to the core
    function bit crosses(bit write, logic [11:0] address, logic [31:0] data);
      bit widths_legal = data[2:0] inside {[1:6]} && data[6:4] inside {[1:4]};
      if (address[1:0] != 2'd0) return 1'b0;
      if (write) return address == 12'h004 && widths_legal;
      return address == 12'h008 || address[11:4] == 8'h01;
    endfunction

    // rst_n asserts the synchronized core reset at once
    function void core_level(bit level, realtime now);
      core_pin = level;
      if (!level) begin
        core_release_edges = 0;
        core_reset.set(1'b1, now);
      end
    endfunction

    // the core takes the control values on the third clk edge of a request
    function void core_edge(realtime now);
      bit in_reset = core_reset.value;
      bit take = request_seen[1] && !acknowledge.value;
      bit next_acknowledge = request_seen[1];

      request_seen[1] = request_seen[0];
      request_seen[0] = request.sampled(now);
      acknowledge.set(next_acknowledge, now);
      if (in_reset) begin
        flag.set(1'b0, now);
      end else if (take) begin
        flag.set(1'b1, now);
      end

      // released by the second clk edge after rst_n rises
      if (core_pin && core_release_edges < 2) begin
        core_release_edges++;
        if (core_release_edges == 2) core_reset.set(1'b0, now);
      end
    endfunction

    // a transfer starts for a crossing access, after an APB reset or while the flag
    // is seen low, but never while another runs or the core reset is seen
    function void apb_edge(bit apb_pin, bit core_access, realtime now);
      bit in_reset = !apb_pin || apb_release_edges < 2;
      bit idle = !request.value && !acknowledge_seen[1];
      bit free = !access_taken && !access_finished;
      bit start_access = core_access && free && idle && !reset_seen[1];
      bit start = start_access || ((resend || !flag_seen[1]) && idle && !reset_seen[1]);
      bit done = acknowledge_seen[1] || reset_seen[1];

      if (in_reset) begin
        request.set(1'b0, now);
        access_taken = 1'b0;
        access_finished = 1'b0;
        resend = 1'b1;
      end else begin
        request.set((request.value && !done) || start, now);
        access_finished = access_taken && done;
        access_taken = (access_taken && !done) || start_access;
        resend = resend && !start;
      end

      reset_seen[1] = reset_seen[0];
      reset_seen[0] = core_reset.sampled(now);
      flag_seen[1] = flag_seen[0];
      flag_seen[0] = flag.sampled(now);
      acknowledge_seen[1] = acknowledge_seen[0];
      acknowledge_seen[0] = acknowledge.sampled(now);

      if (!apb_pin) begin
        apb_release_edges = 0;
      end else if (apb_release_edges < 2) begin
        apb_release_edges++;
      end
    endfunction

    function bit waiting();
      return !flag_seen[1];
    endfunction

  endclass

endpackage

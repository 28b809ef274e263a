module renamer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import renamer_model_pkg::*;

  localparam int UOP_SLOTS = 1 << 15;
  localparam int BLOCK_SLOTS = 1 << 12;
  localparam int ROB_SLOTS = 1 << 13;
  localparam int GROUP_SLOTS = 1 << 12;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int UOP_POOL = 128;
  localparam int BLOCK_POOL = 16;
  localparam int CREDIT_WAIT = 16;
  localparam int GRANT_LOG = 48;
  localparam int SEND_AHEAD = 8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_UOP_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_GROUP_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_STALL_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_REDIRECT_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5245_4E02;

  // redirect target choice
  localparam int OLDEST = 0;
  localparam int YOUNGEST = 1;
  localparam int ANY = 2;
  localparam int OLDER = 3;
  localparam int OLDER_CHECKPOINT = 4;
  localparam int SAME_EARLIER = 5;
  localparam int SAME_SLOT = 6;
  localparam int LATER_OF_TWO = 7;

  // cluster assignment of blocks
  localparam int ALTERNATE = 0;
  localparam int RANDOM = 1;
  localparam int RUNS = 2;

  // alloc_ready patterns
  localparam int ALWAYS = 0;
  localparam int PERCENT = 1;
  localparam int BURSTS = 2;
  localparam int TOGGLE = 3;
  localparam int AFTER_VALID = 4;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  logic [2:0]   dec_valid [2];
  logic [137:0] dec_uop [2];
  logic [7:0]   dec_seq [2];
  logic         dec_last [2];
  logic [2:0]   uop_credit [2];
  logic [2:0]   block_credit [2];

  logic [5:0]   alloc_valid;
  logic [275:0] alloc_uop;
  logic [47:0]  alloc_src1_tag;
  logic [47:0]  alloc_src2_tag;
  logic [47:0]  alloc_dst_tag;
  logic [47:0]  alloc_old_tag;
  logic [5:0]   alloc_checkpoint;
  logic         alloc_checkpoint_valid;
  logic         alloc_ready = 1'b0;

  logic [5:0]   retire_valid = '0;
  logic [5:0]   retire_fp = '0;
  logic [47:0]  retire_tag = '0;
  logic         retire_checkpoint_free = 1'b0;

  logic         redirect_valid = 1'b0;
  logic [5:0]   redirect_checkpoint = '0;
  logic [2:0]   redirect_slot = '0;
  logic [7:0]   redirect_seq = '0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  renamer dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .apb_clk                (apb_clk),
    .apb_rst_n              (apb_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .dec0_valid             (dec_valid[0]),
    .dec0_uop               (dec_uop[0]),
    .dec0_seq               (dec_seq[0]),
    .dec0_last              (dec_last[0]),
    .dec0_uop_credit        (uop_credit[0]),
    .dec0_block_credit      (block_credit[0]),
    .dec1_valid             (dec_valid[1]),
    .dec1_uop               (dec_uop[1]),
    .dec1_seq               (dec_seq[1]),
    .dec1_last              (dec_last[1]),
    .dec1_uop_credit        (uop_credit[1]),
    .dec1_block_credit      (block_credit[1]),
    .alloc_valid            (alloc_valid),
    .alloc_uop              (alloc_uop),
    .alloc_src1_tag         (alloc_src1_tag),
    .alloc_src2_tag         (alloc_src2_tag),
    .alloc_dst_tag          (alloc_dst_tag),
    .alloc_old_tag          (alloc_old_tag),
    .alloc_checkpoint       (alloc_checkpoint),
    .alloc_checkpoint_valid (alloc_checkpoint_valid),
    .alloc_ready            (alloc_ready),
    .retire_valid           (retire_valid),
    .retire_fp              (retire_fp),
    .retire_tag             (retire_tag),
    .retire_checkpoint_free (retire_checkpoint_free),
    .redirect_valid         (redirect_valid),
    .redirect_checkpoint    (redirect_checkpoint),
    .redirect_slot          (redirect_slot),
    .redirect_seq           (redirect_seq),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr)
  );

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #5 apb_clk = ~apb_clk;
  end

  rename_state model;

  string test_name = "workload";
  int  cycle = 0;
  int  watchdog_cycles = 20000;
  bit  failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("cycle %0d, %0t ps: error: %s", cycle, $time, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // core reset sequencing
  bit  reset_request = 1'b1;
  bit  armed = 1'b0;
  int  release_cycle = -100;
  bit  garbage_in_reset = 1'b0;
  realtime reset_fall_time = 0.0;
  int  reset_fall_cycle = -100;
  realtime reset_rise_time = 0.0;
  realtime apb_rise_time = 0.0;

  // control values
  int  control_group_width = 6;
  int  control_cluster_width = 4;
  int  core_group_width = 6;
  int  core_cluster_width = 4;
  int  bound_group_width = 6;
  int  bound_cluster_width = 4;

  // group formation
  rename_pipeline pipe = new();
  bit     exact = 1'b0;
  int     take_from = NEVER;
  int     restore_until = -100;
  int     void_until = -100;
  int     redirect_cycle = -100;
  int     pending_dests [2] = '{0, 0};
  int     pending_checkpoints = 0;
  int     take_serial = 0;
  int     transfer_serial = 0;
  int     display_start = -1;
  int     last_transfer = -100;

  // port contents of a group that was shown and not taken
  bit           hold_expected = 1'b0;
  logic [5:0]   held_valid;
  logic [275:0] held_uop;
  logic [191:0] held_tags;
  logic [6:0]   held_checkpoint;

  // uops in program order, by serial number
  logic [45:0] uop_payload [UOP_SLOTS];
  int          uop_sent [UOP_SLOTS];
  logic [7:0]  uop_seq [UOP_SLOTS];
  bit          uop_cluster [UOP_SLOTS];
  int          next_serial = 0;

  // blocks and decode senders
  int          block_first [BLOCK_SLOTS];
  int          block_length [BLOCK_SLOTS];
  int          next_block = 0;
  logic [7:0]  next_seq = '0;
  int          sender_blocks [2][$];
  int          current_block [2] = '{-1, -1};
  int          current_sent [2] = '{0, 0};
  int          uop_pool [2] = '{0, 0};
  int          block_pool [2] = '{0, 0};
  int          hold_until [2] = '{-1, -1};
  int          run_cluster = 0;
  int          run_left = 0;
  int          first_credit_cycle = NEVER;
  int          first_sendable_cycle = NEVER;
  int          first_transfer_cycle = NEVER;
  int          sent_cycle = -100;
  bit          sent_start = 1'b0;
  int          credit_from = 0;
  bit          credit_wait_check = 1'b0;
  int          grant_uops [2][GRANT_LOG];
  int          grant_blocks [2][GRANT_LOG];
  bit          new_path_held = 1'b0;

  logic [45:0] directed_uops [$];
  int          directed_lengths [$];
  int          directed_clusters [$];

  // renamed uops not yet retired, and their groups
  bit          rob_destination [ROB_SLOTS];
  bit          rob_fp [ROB_SLOTS];
  logic [4:0]  rob_index [ROB_SLOTS];
  logic [7:0]  rob_old [ROB_SLOTS];
  logic [7:0]  rob_new [ROB_SLOTS];
  bit          rob_branch [ROB_SLOTS];
  logic [7:0]  rob_seq [ROB_SLOTS];
  int          rob_cycle [ROB_SLOTS];
  int          rob_head = 0;
  int          rob_tail = 0;

  int          group_first [GROUP_SLOTS];
  int          group_count [GROUP_SLOTS];
  int          group_checkpoint [GROUP_SLOTS];
  int          group_cycle [GROUP_SLOTS];
  int          group_head = 0;
  int          group_tail = 0;
  int          checkpoint_owner [64];

  // since the last core reset
  int          count_uops = 0;
  int          count_groups = 0;
  int          count_stalls = 0;
  int          count_redirects = 0;
  int          count_taken_uops = 0;
  int          count_taken_groups = 0;
  bit          taken_known = 1'b1;

  // whole run
  longint      total_uops = 0;
  int          total_groups = 0;
  int          total_redirects = 0;
  int          probe_serial = -1;
  int          probe_latency = -1;
  bit          probe_next = 1'b0;

  // traffic settings
  int  blocks_left = 0;
  int  length_min = 1;
  int  length_max = 8;
  int  cluster_mode = RANDOM;
  bit  transfer_random = 1'b1;
  int  idle_percent [2] = '{10, 10};
  int  branch_percent = 10;
  int  branch_end_percent = 40;
  int  destination_percent = 75;
  int  fp_percent = 30;
  int  register_span = 32;

  int  ready_mode = ALWAYS;
  int  ready_percent = 100;
  int  ready_burst_max = 8;
  bit  ready_low = 1'b0;
  bit  ready_state = 1'b1;
  int  ready_burst_left = 0;
  int  ready_rise = NEVER;
  int  ready_drop_percent = 0;

  bit  retire_on = 1'b0;
  int  retire_delay = 4;
  int  retire_lanes = 6;
  int  retire_percent = 100;
  bit  retire_sparse = 1'b1;
  int  retire_stop = NEVER;
  bit  free_on = 1'b1;
  int  free_percent = 100;

  int  redirect_permille = 0;
  int  redirect_gap = 12;
  bit  redirect_request = 1'b0;
  int  redirect_choice = ANY;
  int  redirect_slot_wanted = -1;
  int  redirect_at = -1;
  int  restart_percent = 0;
  int  restart_at = -1;
  int  stall_after_redirect = 0;
  int  stall_next_cluster = 0;
  int  last_redirect_group = -1;
  int  last_redirect_slot = -1;
  int  restart_spacing = 0;
  int  restart_choice = OLDER;
  int  restarts = 0;
  bit  redirect_with_free = 1'b0;
  int  redirects_with_free = 0;

  function automatic void traffic_defaults();
    length_min = 1;
    length_max = 8;
    cluster_mode = RANDOM;
    transfer_random = 1'b1;
    idle_percent = '{10, 10};
    branch_percent = 10;
    branch_end_percent = 40;
    destination_percent = 75;
    fp_percent = 30;
    register_span = 32;
    ready_mode = ALWAYS;
    ready_percent = 100;
    ready_low = 1'b0;
    retire_on = 1'b1;
    retire_delay = 4;
    retire_lanes = 6;
    retire_percent = 100;
    retire_sparse = 1'b1;
    retire_stop = NEVER;
    free_on = 1'b1;
    free_percent = 100;
    redirect_permille = 0;
    redirect_gap = 12;
    restart_percent = 0;
    stall_after_redirect = 0;
  endfunction

  function automatic string slot_text(int k);
    return $sformatf("slot %0d uop %h src1 %h src2 %h dst %h old %h", k, alloc_uop[46*k +: 46],
                     alloc_src1_tag[8*k +: 8], alloc_src2_tag[8*k +: 8], alloc_dst_tag[8*k +: 8],
                     alloc_old_tag[8*k +: 8]);
  endfunction

  function automatic void show_group();
    $display("cycle %0d: alloc_valid %b checkpoint %0d valid %b", cycle, alloc_valid, alloc_checkpoint,
             alloc_checkpoint_valid);
    for (int k = 0; k < 6; k++) begin
      if (alloc_valid[k]) $display("  %s", slot_text(k));
    end
  endfunction

  // uop payloads

  function automatic logic [4:0] pick_register();
    return 5'($urandom_range(register_span - 1, 0));
  endfunction

  function automatic logic [45:0] random_uop(bit last);
    logic [45:0] uop = {$urandom, $urandom};
    uop[0] = chance(destination_percent);
    uop[1] = chance(fp_percent);
    uop[6:2] = pick_register();
    uop[7] = chance(70);
    uop[8] = chance(fp_percent);
    uop[13:9] = pick_register();
    uop[14] = chance(70);
    uop[15] = chance(fp_percent);
    uop[20:16] = pick_register();
    uop[21] = chance(branch_percent) || (last && chance(branch_end_percent));
    return uop;
  endfunction

  function automatic logic [45:0] make_uop(bit destination, bit destination_fp, int destination_index,
                                          bit source1, bit source1_fp, int source1_index,
                                          bit source2, bit source2_fp, int source2_index, bit branch);
    logic [45:0] uop = {$urandom, $urandom};
    uop[0] = destination;
    uop[1] = destination_fp;
    uop[6:2] = 5'(destination_index);
    uop[7] = source1;
    uop[8] = source1_fp;
    uop[13:9] = 5'(source1_index);
    uop[14] = source2;
    uop[15] = source2_fp;
    uop[20:16] = 5'(source2_index);
    uop[21] = branch;
    return uop;
  endfunction

  function automatic void queue_block(int cluster, logic [45:0] uops [$]);
    foreach (uops[i]) directed_uops.push_back(uops[i]);
    directed_lengths.push_back(uops.size());
    directed_clusters.push_back(cluster);
  endfunction

  // block generation, in program order

  function automatic int pick_cluster();
    case (cluster_mode)
      ALTERNATE: begin
        run_cluster = 1 - run_cluster;
        return 1 - run_cluster;
      end
      RUNS: begin
        if (run_left == 0) begin
          run_cluster = $urandom_range(1, 0);
          run_left = $urandom_range(4, 1);
        end
        run_left--;
        return run_cluster;
      end
      default: return $urandom_range(1, 0);
    endcase
  endfunction

  function automatic void make_block();
    int id = next_block;
    int length;
    int cluster;
    bit directed = directed_lengths.size() > 0;
    if (directed) begin
      length = directed_lengths.pop_front();
      cluster = directed_clusters.pop_front();
    end else begin
      length = $urandom_range(length_max, length_min);
      cluster = pick_cluster();
      blocks_left--;
    end
    block_first[id % BLOCK_SLOTS] = next_serial;
    block_length[id % BLOCK_SLOTS] = length;
    if (probe_next) begin
      probe_serial = next_serial;
      probe_latency = -1;
      probe_next = 1'b0;
    end
    for (int i = 0; i < length; i++) begin
      int s = next_serial % UOP_SLOTS;
      uop_payload[s] = directed ? directed_uops.pop_front() : random_uop(i == length - 1);
      uop_sent[s] = NEVER;
      uop_seq[s] = next_seq;
      uop_cluster[s] = cluster[0];
      next_serial++;
    end
    if (next_serial - transfer_serial >= UOP_SLOTS) fail("bench uop store overrun");
    next_seq++;
    next_block++;
    sender_blocks[cluster].push_back(id);
  endfunction

  function automatic void restart_senders(logic [7:0] seq, bit full);
    for (int c = 0; c < 2; c++) begin
      sender_blocks[c].delete();
      current_block[c] = -1;
      current_sent[c] = 0;
      uop_pool[c] = full ? UOP_POOL : 0;
      block_pool[c] = full ? BLOCK_POOL : 0;
    end
    next_seq = seq;
    run_left = 0;
  endfunction

  // credits shown in a cycle are spent from the next one
  function automatic void send_transfer(int c);
    int id;
    int remaining;
    int count;
    bit starting;
    logic [137:0] uops = {$urandom, $urandom, $urandom, $urandom, $urandom};
    dec_valid[c] = 3'b000;
    dec_uop[c] = uops;
    dec_seq[c] = 8'($urandom);
    dec_last[c] = 1'($urandom);
    if (cycle < hold_until[c] || chance(idle_percent[c])) return;
    starting = current_block[c] < 0;
    if (starting) begin
      if (sender_blocks[c].size() == 0 || block_pool[c] == 0) return;
      id = sender_blocks[c][0];
    end else begin
      id = current_block[c];
    end
    remaining = block_length[id % BLOCK_SLOTS] - (starting ? 0 : current_sent[c]);
    count = remaining < 3 ? remaining : 3;
    if (transfer_random) count = $urandom_range(count, 1);
    if (count > uop_pool[c]) count = uop_pool[c];
    if (count == 0) return;
    if (starting) begin
      void'(sender_blocks[c].pop_front());
      current_block[c] = id;
      current_sent[c] = 0;
      block_pool[c]--;
    end
    for (int k = 0; k < count; k++) begin
      int s = (block_first[id % BLOCK_SLOTS] + current_sent[c] + k) % UOP_SLOTS;
      uops[46*k +: 46] = uop_payload[s];
      uop_sent[s] = cycle;
    end
    dec_valid[c] = 3'((1 << count) - 1);
    dec_uop[c] = uops;
    dec_seq[c] = uop_seq[block_first[id % BLOCK_SLOTS] % UOP_SLOTS];
    current_sent[c] += count;
    dec_last[c] = current_sent[c] == block_length[id % BLOCK_SLOTS];
    if (dec_last[c]) current_block[c] = -1;
    uop_pool[c] -= count;
    if (first_transfer_cycle == NEVER) first_transfer_cycle = cycle;
    sent_cycle = cycle;
    sent_start = starting;
  endfunction

  function automatic void run_senders(bit redirect_now);
    if (!redirect_now && !new_path_held) begin
      while ((directed_lengths.size() > 0 || blocks_left > 0)
             && sender_blocks[0].size() + sender_blocks[1].size() < SEND_AHEAD) begin
        make_block();
      end
    end
    for (int c = 0; c < 2; c++) begin
      send_transfer(c);
      if (cycle - release_cycle < GRANT_LOG) begin
        grant_uops[c][cycle - release_cycle] = int'(uop_credit[c]);
        grant_blocks[c][cycle - release_cycle] = int'(block_credit[c]);
      end
      if (credit_wait_check && cycle < release_cycle + CREDIT_WAIT
          && (uop_credit[c] != 0 || block_credit[c] != 0)) begin
        fail($sformatf("cluster %0d credits %0d/%0d shown in core cycle %0d after the rst_n release, before cycle %0d",
                       c, uop_credit[c], block_credit[c], cycle - release_cycle, CREDIT_WAIT));
      end
      // credits shown before the sender counts are lost to it
      if (cycle > void_until && cycle >= release_cycle + credit_from) begin
        if (uop_credit[c] != 0 || block_credit[c] != 0) begin
          if (first_credit_cycle == NEVER) first_credit_cycle = cycle;
        end
        uop_pool[c] += int'(uop_credit[c]);
        block_pool[c] += int'(block_credit[c]);
        if (uop_pool[c] > UOP_POOL) begin
          fail($sformatf("cluster %0d uop credit overflow: %0d returned, pool now %0d of %0d", c, uop_credit[c],
                         uop_pool[c], UOP_POOL));
        end
        if (block_pool[c] > BLOCK_POOL) begin
          fail($sformatf("cluster %0d block credit overflow: %0d returned, pool now %0d of %0d", c,
                         block_credit[c], block_pool[c], BLOCK_POOL));
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (first_sendable_cycle == NEVER && uop_pool[c] > 0 && block_pool[c] > 0
          && (current_block[c] >= 0 || sender_blocks[c].size() > 0)) begin
        first_sendable_cycle = cycle;
      end
    end
  endfunction

  // port rules that hold in every cycle

  function automatic void check_port(bit in_reset);
    bit branch = 1'b0;
    if (!(alloc_valid inside {6'h00, 6'h01, 6'h03, 6'h07, 6'h0F, 6'h1F, 6'h3F})) begin
      fail($sformatf("alloc_valid %b is not a prefix", alloc_valid));
    end
    for (int k = 0; k < 6; k++) begin
      logic [45:0] uop = alloc_uop[46*k +: 46];
      logic [7:0] source1 = alloc_src1_tag[8*k +: 8];
      logic [7:0] source2 = alloc_src2_tag[8*k +: 8];
      logic [7:0] destination = alloc_dst_tag[8*k +: 8];
      logic [7:0] old = alloc_old_tag[8*k +: 8];
      if (!alloc_valid[k]) begin
        if (uop != 0 || source1 != 0 || source2 != 0 || destination != 0 || old != 0) begin
          show_group();
          fail($sformatf("slot %0d is not valid but its fields are not zero (%s)", k, slot_text(k)));
        end
      end else begin
        if (!uop[7] && source1 != 0) fail($sformatf("slot %0d source 1 is not valid but its tag is %0d", k, source1));
        if (!uop[14] && source2 != 0) fail($sformatf("slot %0d source 2 is not valid but its tag is %0d", k, source2));
        if (!uop[0] && (destination != 0 || old != 0)) begin
          fail($sformatf("slot %0d has no destination but dst tag %0d old tag %0d", k, destination, old));
        end
        if (uop[21]) branch = 1'b1;
      end
    end
    if (!alloc_checkpoint_valid && alloc_checkpoint != 0) begin
      fail($sformatf("alloc_checkpoint %0d without alloc_checkpoint_valid", alloc_checkpoint));
    end
    if (alloc_checkpoint_valid && !branch) fail("alloc_checkpoint_valid on a group without a branch");
    if (in_reset) begin
      if (alloc_valid != 0) fail("alloc_valid set during core reset");
      for (int c = 0; c < 2; c++) begin
        if (uop_credit[c] != 0 || block_credit[c] != 0) begin
          fail($sformatf("cluster %0d credits %0d/%0d during core reset", c, uop_credit[c], block_credit[c]));
        end
      end
    end
  endfunction

  // group taken in this cycle

  function automatic void take_group();
    int available [2];
    int checkpoints;
    int count = 0;
    int per_cluster [2] = '{0, 0};
    int dests [2] = '{0, 0};
    bit branch = 1'b0;
    int serial = take_serial;
    taken_t taken;
    if (!exact || cycle < take_from || cycle <= restore_until) return;
    if (pipe.stalled()) return;
    for (int c = 0; c < 2; c++) available[c] = model.tags_available(c, cycle) - pending_dests[c];
    checkpoints = model.checkpoints_available(cycle) - pending_checkpoints;
    while (count < core_group_width && serial < next_serial) begin
      int s = serial % UOP_SLOTS;
      logic [45:0] uop = uop_payload[s];
      int cluster = int'(uop_cluster[s]);
      if (uop_sent[s] > cycle - 3) break;
      if (per_cluster[cluster] == core_cluster_width) break;
      if (uop[0] && dests[uop[1]] >= available[uop[1]]) break;
      if (uop[21] && !branch && checkpoints < 1) break;
      count++;
      per_cluster[cluster]++;
      if (uop[0]) dests[uop[1]]++;
      if (uop[21]) branch = 1'b1;
      serial++;
    end
    if (count == 0) return;
    taken.take = cycle;
    taken.first = take_serial;
    taken.count = count;
    taken.dests_int = dests[0];
    taken.dests_fp = dests[1];
    taken.branch = branch;
    pipe.take(taken);
    take_serial = serial;
    pending_dests[0] += dests[0];
    pending_dests[1] += dests[1];
    pending_checkpoints += int'(branch);
    count_taken_uops += count;
    count_taken_groups++;
  endfunction

  // scoreboard of a transferred group

  function automatic void check_group(int shown);
    int count = $countones(alloc_valid);
    int take;
    int sent_limit;
    int checkpoint = -1;
    int per_cluster [2] = '{0, 0};
    int group = group_tail % GROUP_SLOTS;
    bit branch = 1'b0;
    for (int k = 0; k < count; k++) begin
      if (alloc_uop[46*k + 21]) branch = 1'b1;
    end

    if (exact) begin
      taken_t expected;
      if (!pipe.head_buffered(cycle)) begin
        show_group();
        fail("group transferred while none was taken");
        return;
      end
      expected = pipe.transfer();
      pending_dests[0] -= expected.dests_int;
      pending_dests[1] -= expected.dests_fp;
      pending_checkpoints -= int'(expected.branch);
      take = expected.take;
      if (count != expected.count) begin
        show_group();
        fail($sformatf("group of %0d uops expected (taken in cycle %0d), %0d shown from cycle %0d", expected.count,
                       take, count, shown));
        return;
      end
      if (shown < take + 4) begin
        fail($sformatf("group taken in cycle %0d shown in cycle %0d, earlier than four cycles", take, shown));
      end
      if (shown != (expected.entered > last_transfer ? expected.entered + 1 : last_transfer + 1)) begin
        fail($sformatf("group taken in cycle %0d, written to the output buffer in cycle %0d, shown from cycle %0d",
                       take, expected.entered, shown));
      end
      sent_limit = take - 3;
    end else begin
      take = shown - 4;
      sent_limit = shown - 7;
      taken_known = 1'b0;
      if (count > bound_group_width) begin
        show_group();
        fail($sformatf("group of %0d uops with group_width %0d", count, bound_group_width));
      end
    end

    if (branch) begin
      checkpoint = model.take_checkpoint(take);
      if (checkpoint < 0) begin
        show_group();
        fail($sformatf("group with a branch shown in cycle %0d while no checkpoint was free", shown));
        return;
      end
      checkpoint_owner[checkpoint % 64] = group_tail;
    end

    for (int k = 0; k < count; k++) begin
      int serial = transfer_serial + k;
      int s = serial % UOP_SLOTS;
      int r = (rob_tail + k) % ROB_SLOTS;
      logic [45:0] uop = alloc_uop[46*k +: 46];
      logic [7:0] source1 = 8'h00;
      logic [7:0] source2 = 8'h00;
      logic [7:0] destination = 8'h00;
      logic [7:0] old = 8'h00;
      if (serial >= next_serial || uop_sent[s] == NEVER) begin
        show_group();
        fail($sformatf("slot %0d holds a uop that decode has not sent", k));
        return;
      end
      if (uop != uop_payload[s]) begin
        show_group();
        fail($sformatf("slot %0d payload %h, expected %h (block %0d)", k, uop, uop_payload[s], uop_seq[s]));
        return;
      end
      if (uop_sent[s] > sent_limit) begin
        fail($sformatf("slot %0d uop sent in cycle %0d is on the allocate port in cycle %0d", k, uop_sent[s], shown));
      end
      per_cluster[uop_cluster[s]]++;
      if (!exact && per_cluster[uop_cluster[s]] > bound_cluster_width) begin
        show_group();
        fail($sformatf("group holds %0d uops of cluster %0d with cluster_width %0d", per_cluster[uop_cluster[s]],
                       uop_cluster[s], bound_cluster_width));
      end
      if (uop[7]) source1 = model.map[uop[8]][uop[13:9]];
      if (uop[14]) source2 = model.map[uop[15]][uop[20:16]];
      if (uop[0] && tag_in_use(uop[1], alloc_dst_tag[8*k +: 8], rob_tail + k)) begin
        show_group();
        fail($sformatf("slot %0d destination %s tag %0d is still in use", k, uop[1] ? "FP" : "integer",
                       alloc_dst_tag[8*k +: 8]));
        return;
      end
      if (uop[0]) begin
        old = model.map[uop[1]][uop[6:2]];
        if (!model.allocate(int'(uop[1]), take, destination)) begin
          show_group();
          fail($sformatf("slot %0d renamed with no %s tag free for a group shown in cycle %0d", k,
                         uop[1] ? "FP" : "integer", shown));
          return;
        end
        if (model.holds_tag(int'(uop[1]), destination)) fail("bench: a free tag is still mapped");
        model.map[uop[1]][uop[6:2]] = destination;
      end
      if (alloc_src1_tag[8*k +: 8] != source1 || alloc_src2_tag[8*k +: 8] != source2
          || alloc_dst_tag[8*k +: 8] != destination || alloc_old_tag[8*k +: 8] != old) begin
        show_group();
        fail($sformatf("slot %0d tags src1 %0d src2 %0d dst %0d old %0d, expected %0d %0d %0d %0d", k,
                       alloc_src1_tag[8*k +: 8], alloc_src2_tag[8*k +: 8], alloc_dst_tag[8*k +: 8],
                       alloc_old_tag[8*k +: 8], source1, source2, destination, old));
        return;
      end
      rob_destination[r] = uop[0];
      rob_fp[r] = uop[1];
      rob_index[r] = uop[6:2];
      rob_old[r] = old;
      rob_new[r] = destination;
      rob_branch[r] = uop[21];
      rob_seq[r] = uop_seq[s];
      rob_cycle[r] = cycle;
      if (serial == probe_serial) probe_latency = shown - uop_sent[s];
    end

    if (alloc_checkpoint_valid != branch || alloc_checkpoint != (branch ? 6'(checkpoint) : 6'd0)) begin
      show_group();
      fail($sformatf("checkpoint %0d valid %b, expected %0d valid %b", alloc_checkpoint, alloc_checkpoint_valid,
                     branch ? checkpoint % 64 : 0, branch));
      return;
    end

    group_first[group] = rob_tail;
    group_count[group] = count;
    group_checkpoint[group] = checkpoint;
    group_cycle[group] = cycle;
    group_tail++;
    rob_tail += count;
    if (rob_tail - rob_head >= ROB_SLOTS || group_tail - group_head >= GROUP_SLOTS) fail("bench store overrun");
    transfer_serial += count;
    last_transfer = cycle;
    count_uops += count;
    count_groups++;
    total_uops += count;
    total_groups++;
  endfunction

  // mapped, or the old tag of a uop that has not retired
  function automatic bit tag_in_use(bit fp, logic [7:0] tag, int rob_end);
    if (model.holds_tag(int'(fp), tag)) return 1'b1;
    for (int r = rob_head; r < rob_end; r++) begin
      int i = r % ROB_SLOTS;
      if (rob_destination[i] && rob_fp[i] == fp && rob_old[i] == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit port_matches_held();
    return alloc_valid == held_valid && alloc_uop == held_uop
           && {alloc_src1_tag, alloc_src2_tag, alloc_dst_tag, alloc_old_tag} == held_tags
           && {alloc_checkpoint_valid, alloc_checkpoint} == held_checkpoint;
  endfunction

  function automatic void handle_allocate(bit ready);
    bit void_cycle = cycle <= void_until;
    if (hold_expected && !void_cycle && !port_matches_held()) begin
      show_group();
      fail("a group that was not taken changed on the allocate port");
    end
    if (exact && !void_cycle && alloc_valid == 0 && pipe.buffered > 0) begin
      fail($sformatf("group taken in cycle %0d not shown in cycle %0d, with %0d groups in the output buffer",
                     pipe.groups[0].take, cycle, pipe.buffered));
    end
    if (alloc_valid == 0) begin
      display_start = -1;
      return;
    end
    if (!ready) count_stalls++;
    if (void_cycle) begin
      display_start = -1;
      return;
    end
    if (cycle <= redirect_cycle + 8) begin
      show_group();
      fail($sformatf("group shown %0d cycles after a redirect", cycle - redirect_cycle));
    end
    if (exact && pipe.buffered == 0) begin
      show_group();
      fail("group shown while none was taken");
    end
    if (display_start < 0) display_start = cycle;
    if (ready) begin
      check_group(display_start);
      display_start = -1;
    end
  endfunction

  // alloc_ready

  function automatic bit choose_ready();
    if (ready_low) return 1'b0;
    case (ready_mode)
      PERCENT: return chance(ready_percent);
      BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_state = chance(ready_percent);
          ready_burst_left = $urandom_range(ready_burst_max, 1);
        end
        ready_burst_left--;
        return ready_state;
      end
      TOGGLE: return cycle[0];
      // allocate raises alloc_ready one to three cycles after it sees a group, and drops it when the
      // port is empty or, at random, after a transfer
      AFTER_VALID: begin
        bit ready = cycle >= ready_rise;
        if (ready && (alloc_valid == 0 || chance(ready_drop_percent))) begin
          ready_rise = NEVER;
        end else if (!ready && alloc_valid != 0 && ready_rise == NEVER) begin
          ready_rise = cycle + $urandom_range(3, 1);
        end
        return ready;
      end
      default: return 1'b1;
    endcase
  endfunction

  // redirect

  // an older slot of the same group holds a branch that has not retired
  function automatic bit earlier_branch(int group, int slot);
    int gi = group % GROUP_SLOTS;
    for (int s = 0; s < slot; s++) begin
      int r = group_first[gi] + s;
      if (r >= rob_head && rob_branch[r % ROB_SLOTS]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit pick_redirect(int choice, int slot_wanted, output int group, output int slot);
    int groups [$];
    int slots [$];
    int pick;
    group = -1;
    slot = -1;
    for (int g = group_head; g < group_tail; g++) begin
      int gi = g % GROUP_SLOTS;
      int checkpoint = group_checkpoint[gi];
      if (checkpoint < 0 || checkpoint < model.oldest || checkpoint >= model.next) continue;
      if (group_cycle[gi] >= cycle) continue;
      for (int s = 0; s < group_count[gi]; s++) begin
        int r = group_first[gi] + s;
        if (r < rob_head || !rob_branch[r % ROB_SLOTS]) continue;
        if (slot_wanted >= 0 && s != slot_wanted) continue;
        if (choice == OLDER && !(g < last_redirect_group || (g == last_redirect_group && s < last_redirect_slot))) begin
          continue;
        end
        if (choice == OLDER_CHECKPOINT && g >= last_redirect_group) continue;
        if (choice == SAME_EARLIER && !(g == last_redirect_group && s < last_redirect_slot)) continue;
        if (choice == SAME_SLOT && !(g == last_redirect_group && s == last_redirect_slot)) continue;
        if (choice == LATER_OF_TWO && !earlier_branch(g, s)) continue;
        groups.push_back(g);
        slots.push_back(s);
      end
    end
    if (groups.size() == 0) return 1'b0;
    case (choice)
      OLDEST: pick = 0;
      YOUNGEST, LATER_OF_TWO: pick = groups.size() - 1;
      default: pick = $urandom_range(groups.size() - 1, 0);
    endcase
    group = groups[pick];
    slot = slots[pick];
    return 1'b1;
  endfunction

  function automatic bit free_possible();
    if (!free_on || model.oldest >= model.next) return 1'b0;
    return rob_head >= group_first[checkpoint_owner[model.oldest % 64] % GROUP_SLOTS]
                       + group_count[checkpoint_owner[model.oldest % 64] % GROUP_SLOTS];
  endfunction

  function automatic bit choose_redirect();
    int group;
    int slot;
    int gi;
    int checkpoint;
    logic [7:0] seq;
    bit fire;
    redirect_valid = 1'b0;
    redirect_checkpoint = 6'($urandom);
    redirect_slot = 3'($urandom);
    redirect_seq = 8'($urandom);
    if (cycle == restart_at) begin
      fire = pick_redirect(restart_choice, -1, group, slot);
      restarts += int'(fire);
    end else if (redirect_request && !(redirect_with_free && !free_possible())) begin
      fire = pick_redirect(redirect_choice, redirect_slot_wanted, group, slot);
    end else if (cycle == redirect_at) begin
      fire = pick_redirect(redirect_choice, -1, group, slot);
    end else if (redirect_permille > 0 && cycle - redirect_cycle >= redirect_gap
                 && $urandom_range(999, 0) < redirect_permille) begin
      fire = pick_redirect(ANY, -1, group, slot);
    end else begin
      fire = 1'b0;
    end
    if (!fire) return 1'b0;

    gi = group % GROUP_SLOTS;
    checkpoint = group_checkpoint[gi];
    seq = rob_seq[(group_first[gi] + slot) % ROB_SLOTS] + 8'd1;
    redirect_valid = 1'b1;
    redirect_checkpoint = 6'(checkpoint);
    redirect_slot = 3'(slot);
    redirect_seq = seq;

    // map and heads as just after the redirected slot
    if (!model.restore(checkpoint)) begin
      fail($sformatf("bench: redirect to checkpoint %0d, which is not live", checkpoint));
    end
    for (int s = 0; s <= slot; s++) begin
      int r = (group_first[gi] + s) % ROB_SLOTS;
      logic [7:0] tag;
      if (!rob_destination[r]) continue;
      if (!model.allocate(int'(rob_fp[r]), NEVER, tag) || tag != rob_new[r]) begin
        fail($sformatf("bench: replay of slot %0d gives tag %0d, first renamed to %0d", s, tag, rob_new[r]));
      end
      model.map[rob_fp[r]][rob_index[r]] = tag;
    end
    rob_tail = group_first[gi] + slot + 1;
    group_count[gi] = slot + 1;
    group_tail = group + 1;

    pipe.clear();
    pending_dests = '{0, 0};
    pending_checkpoints = 0;
    take_serial = next_serial;
    transfer_serial = next_serial;
    restore_until = cycle + 4;
    void_until = cycle + 1;
    redirect_cycle = cycle;
    display_start = -1;
    last_redirect_group = group;
    last_redirect_slot = slot;
    if (cycle != restart_at && chance(restart_percent)) begin
      restart_at = cycle + (restart_spacing > 0 ? restart_spacing : $urandom_range(4, 1));
    end
    new_path_held = 1'b0;
    if (stall_after_redirect > 0) begin
      hold_until[stall_next_cluster] = cycle + stall_after_redirect;
      stall_next_cluster = 1 - stall_next_cluster;
    end
    redirect_request = 1'b0;
    count_redirects++;
    total_redirects++;
    return 1'b1;
  endfunction

  // retire

  function automatic void choose_retire();
    logic [5:0] valid = 6'b0;
    logic [5:0] fp = 6'($urandom);
    logic [47:0] tags = {$urandom, $urandom};
    int lane = 0;
    int used = 0;
    int retired = 0;
    if (retire_on && chance(retire_percent)) begin
      while (rob_head < rob_tail && rob_head < retire_stop && retired < 8) begin
        int r = rob_head % ROB_SLOTS;
        if (rob_cycle[r] + retire_delay > cycle) break;
        if (rob_destination[r]) begin
          if (retire_sparse) begin
            while (lane < 5 && $urandom_range(3, 0) == 0) lane++;
          end
          if (lane >= 6 || used >= retire_lanes) break;
          valid[lane] = 1'b1;
          fp[lane] = rob_fp[r];
          tags[8*lane +: 8] = rob_old[r];
          if (model.holds_tag(int'(rob_fp[r]), rob_old[r])) fail("bench: retiring a tag that is still mapped");
          if (!model.give_back(int'(rob_fp[r]), rob_old[r], cycle)) fail("bench: free list store overrun");
          lane++;
          used++;
        end
        rob_head++;
        retired++;
      end
    end
    retire_valid = valid;
    retire_fp = fp;
    retire_tag = tags;
  endfunction

  function automatic void choose_checkpoint_free();
    bit free = 1'b0;
    if (free_possible() && chance(free_percent)) begin
      free = 1'b1;
      model.free_checkpoint(cycle);
      if (redirect_valid) redirects_with_free++;
    end
    retire_checkpoint_free = free;
    while (group_head < group_tail) begin
      int gi = group_head % GROUP_SLOTS;
      if (rob_head < group_first[gi] + group_count[gi]) break;
      if (group_checkpoint[gi] >= model.oldest) break;
      group_head++;
    end
  endfunction

  // core reset

  function automatic void reset_bench_state();
    model.reset();
    restart_senders(8'd0, 1'b0);
    directed_uops.delete();
    directed_lengths.delete();
    directed_clusters.delete();
    take_serial = next_serial;
    transfer_serial = next_serial;
    pipe.clear();
    pending_dests = '{0, 0};
    pending_checkpoints = 0;
    rob_head = rob_tail;
    group_head = group_tail;
    exact = 1'b0;
    take_from = NEVER;
    restore_until = -100;
    void_until = -100;
    redirect_cycle = -100;
    restart_at = -1;
    redirect_request = 1'b0;
    display_start = -1;
    count_uops = 0;
    count_groups = 0;
    count_stalls = 0;
    count_redirects = 0;
    count_taken_uops = 0;
    count_taken_groups = 0;
    taken_known = 1'b1;
    first_credit_cycle = NEVER;
    first_sendable_cycle = NEVER;
    first_transfer_cycle = NEVER;
    hold_until = '{-1, -1};
    ready_rise = NEVER;
  endfunction

  function automatic void quiet_inputs(bit garbage);
    for (int c = 0; c < 2; c++) begin
      dec_valid[c] = 3'b000;
      dec_uop[c] = {$urandom, $urandom, $urandom, $urandom, $urandom};
      dec_seq[c] = 8'($urandom);
      dec_last[c] = 1'($urandom);
    end
    alloc_ready = (ready_low || ready_mode == AFTER_VALID) ? 1'b0 : 1'($urandom);
    retire_valid = garbage ? 6'($urandom) : 6'b0;
    retire_fp = 6'($urandom);
    retire_tag = {$urandom, $urandom};
    retire_checkpoint_free = garbage ? 1'($urandom) : 1'b0;
    redirect_valid = garbage ? 1'($urandom) : 1'b0;
    redirect_checkpoint = 6'($urandom);
    redirect_slot = 3'($urandom);
    redirect_seq = 8'($urandom);
  endfunction

  // rst_n falls at a falling clk edge, or at a set time from a test
  function automatic void assert_core_reset();
    alloc_ready = 1'b0;
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    reset_fall_cycle = cycle;
    reset_bench_state();
  endfunction

  // outputs are read and inputs driven at the falling edge

  function automatic void core_cycle();
    bit in_reset;
    bit asserting;
    bit releasing;
    bit ready;
    bit redirect_now;
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running, %0d blocks to send, %0d uops not renamed, %0d not retired",
                     test_name, blocks_left, next_serial - transfer_serial, rob_tail - rob_head));
    end
    in_reset = !rst_n || cycle <= release_cycle + 1;
    asserting = reset_request && rst_n;
    releasing = !reset_request && !rst_n;
    if (armed) check_port(in_reset);

    if (in_reset || asserting) begin
      quiet_inputs(!rst_n && garbage_in_reset && !releasing);
      if (asserting) assert_core_reset();
      // the core takes no group before the APB side has sent its control values again
      if (releasing) begin
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        release_cycle = cycle;
        for (int c = 0; c < 2; c++) begin
          for (int n = 0; n < GRANT_LOG; n++) begin
            grant_uops[c][n] = 0;
            grant_blocks[c][n] = 0;
          end
        end
        armed = 1'b1;
        core_group_width = control_group_width;
        core_cluster_width = control_cluster_width;
        bound_group_width = control_group_width;
        bound_cluster_width = control_cluster_width;
      end
      hold_expected = 1'b0;
      return;
    end

    if (exact) pipe.advance(cycle);
    take_group();
    ready = choose_ready();
    redirect_now = choose_redirect();
    handle_allocate(ready);
    choose_retire();
    choose_checkpoint_free();
    run_senders(redirect_now);
    if (redirect_now) restart_senders(redirect_seq, 1'b1);
    alloc_ready = ready;
    pipe.end_cycle();

    hold_expected = alloc_valid != 0 && !ready && cycle > void_until;
    held_valid = alloc_valid;
    held_uop = alloc_uop;
    held_tags = {alloc_src1_tag, alloc_src2_tag, alloc_dst_tag, alloc_old_tag};
    held_checkpoint = {alloc_checkpoint_valid, alloc_checkpoint};
    if (exact && pipe.groups.size() > 0 && cycle - pipe.groups[0].take > 400) begin
      fail($sformatf("group taken in cycle %0d never reached the allocate port", pipe.groups[0].take));
    end
  endfunction

  always @(negedge clk) core_cycle();

  // control_wait reference

  control_handshake handshake = new();

  always @(rst_n) handshake.core_level(rst_n, $realtime);

  always @(posedge clk) handshake.core_edge($realtime);

  always @(posedge apb_clk) begin
    handshake.apb_edge(apb_rst_n, apb_psel && handshake.crosses(apb_pwrite, apb_paddr, apb_pwdata), $realtime);
  end

  // apb_clk edges ahead of the clk edges that assert and release the synchronized core reset
  int      apb_edge_index = 0;
  int      core_high_edges = 0;
  int      reset_low_apb_edge = -1;
  int      reset_release_apb_edge = -1;
  realtime reset_low_margin = 0.0;
  realtime reset_release_margin = 0.0;

  function automatic realtime apb_edge_margin();
    realtime since_last = $realtime - apb_rise_time;
    realtime to_next = apb_rise_time + 10.0 - $realtime;
    return since_last < to_next ? since_last : to_next;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_high_edges > 0) begin
        reset_low_apb_edge = apb_edge_index;
        reset_low_margin = apb_edge_margin();
      end
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 2) begin
        reset_release_apb_edge = apb_edge_index;
        reset_release_margin = apb_edge_margin();
      end
    end
  end

  // APB master

  bit apb_armed = 1'b0;
  bit apb_chained = 1'b0;
  int apb_edges = 0;

  // the apb_clk edge ahead of the last read's access cycle, and control_wait in the model there
  int read_edge = 0;
  bit read_wait = 1'b0;

  always @(posedge apb_clk) begin
    apb_rise_time = $realtime;
    apb_edges = apb_rst_n ? apb_edges + 1 : 0;
    apb_edge_index++;
    #2;
    if (apb_armed && apb_edges <= 1 && apb_pready) fail("apb_pready high while the APB domain is in reset");
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              input bit chain = 1'b0);
    if (!apb_chained) begin
      @(posedge apb_clk);
      #1;
    end
    apb_chained = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    #1;
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB access to %h not completed after 300 cycles", address));
        return;
      end
      @(posedge apb_clk);
      #2;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    read_edge = apb_edge_index;
    read_wait = handshake.waiting();
    @(posedge apb_clk);
    #1;
    if (chain) begin
      apb_chained = 1'b1;
    end else begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'($urandom);
      apb_paddr = 12'($urandom);
    end
    if (!write && error && read_data != 0) fail($sformatf("read of %h failed with prdata %h", address, read_data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                             input bit at_once = 1'b0);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    if (error != expect_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    end else if (!expect_error && data != expected) begin
      fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
    end
    if (at_once && waits != 0) fail($sformatf("read of %h took %0d wait states, expected none", address, waits));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                              input bit at_once = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error != expect_error) fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, address, error,
                                              expect_error));
    if (at_once && waits != 0) fail($sformatf("write to %h took %0d wait states, expected none", address, waits));
  endtask

  function automatic logic [31:0] control_value(int group_width, int cluster_width);
    return 32'((cluster_width << 4) | group_width);
  endfunction

  // CONTROL as the last read saw it, control_wait taken from the model
  function automatic logic [31:0] control_read(int group_width, int cluster_width);
    return control_value(group_width, cluster_width) | {23'd0, read_wait, 8'd0};
  endfunction

  task automatic expect_control(int group_width, int cluster_width, bit at_once = 1'b0);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits);
    if (error) begin
      fail("CONTROL read failed");
    end else if (data != control_read(group_width, cluster_width)) begin
      fail($sformatf("CONTROL read %h after apb_clk edge %0d, expected %h", data, read_edge,
                     control_read(group_width, cluster_width)));
    end
    if (at_once && waits != 0) fail($sformatf("CONTROL read took %0d wait states, expected none", waits));
  endtask

  // the core holds the new values once the write completes
  task automatic write_control(int group_width, int cluster_width, bit at_once = 1'b0);
    expect_write(ADDRESS_CONTROL, control_value(group_width, cluster_width) | 32'hA5A5_A588 & ~32'h77, 1'b0,
                 at_once);
    control_group_width = group_width;
    control_cluster_width = cluster_width;
    @(posedge clk);
    if (rst_n) begin
      core_group_width = group_width;
      core_cluster_width = cluster_width;
    end
  endtask

  task automatic read_status(output int tags_int, output int tags_fp, output int checkpoints, output bit restoring);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, data, error, waits);
    if (error) fail("STATUS read failed");
    tags_int = int'(data[7:0]);
    tags_fp = int'(data[15:8]);
    checkpoints = int'(data[22:16]);
    restoring = data[24];
  endtask

  // waits and traffic control

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
    @(posedge clk);
  endtask

  task automatic wait_credits_full(int timeout);
    int start = cycle;
    while (uop_pool[0] != UOP_POOL || uop_pool[1] != UOP_POOL || block_pool[0] != BLOCK_POOL
           || block_pool[1] != BLOCK_POOL) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("credits not returned: uop pools %0d %0d, block pools %0d %0d", uop_pool[0], uop_pool[1],
                       block_pool[0], block_pool[1]));
        return;
      end
    end
  endtask

  function automatic bit sender_idle();
    return blocks_left == 0 && directed_lengths.size() == 0 && sender_blocks[0].size() == 0
           && sender_blocks[1].size() == 0 && current_block[0] < 0 && current_block[1] < 0;
  endfunction

  task automatic send(int blocks);
    blocks_left += blocks;
  endtask

  task automatic wait_sent(int timeout);
    int start = cycle;
    while (!sender_idle()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("decode could not send its blocks in %0d cycles (pools %0d %0d, %0d blocks left)", timeout,
                       uop_pool[0], uop_pool[1], blocks_left));
        return;
      end
    end
  endtask

  // wait for the traffic to drain
  task automatic drain(int timeout, bit retire_all = 1'b1);
    int start = cycle;
    wait_sent(timeout);
    while (transfer_serial != next_serial || pipe.groups.size() != 0 || cycle < redirect_cycle + 12
           || (retire_all && (rob_head != rob_tail || model.oldest != model.next))) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no progress: %0d uops not renamed, %0d not retired, %0d checkpoints held",
                       next_serial - transfer_serial, rob_tail - rob_head, model.next - model.oldest));
        return;
      end
    end
    wait_credits_full(100);
    cycles(4);
  endtask

  task automatic set_exact();
    if (transfer_serial != next_serial || !sender_idle()) fail("bench: exact group model started with uops queued");
    pipe.clear();
    pending_dests = '{0, 0};
    pending_checkpoints = 0;
    take_serial = transfer_serial;
    take_from = cycle + 1;
    bound_group_width = core_group_width;
    bound_cluster_width = core_cluster_width;
    exact = 1'b1;
  endtask

  task automatic set_bound(int group_width, int cluster_width);
    exact = 1'b0;
    pipe.clear();
    pending_dests = '{0, 0};
    pending_checkpoints = 0;
    bound_group_width = group_width;
    bound_cluster_width = cluster_width;
  endtask

  // registers against the model when idle
  task automatic check_quiescent();
    int tags_int;
    int tags_fp;
    int checkpoints;
    bit restoring;
    int upper_uops;
    int upper_groups;
    cycles(8);
    read_status(tags_int, tags_fp, checkpoints, restoring);
    if (tags_int != model.tags_free(0) || tags_fp != model.tags_free(1) || checkpoints != model.checkpoints_free()
        || restoring) begin
      fail($sformatf("STATUS tags %0d/%0d checkpoints %0d restore %b, expected %0d/%0d %0d 0", tags_int, tags_fp,
                     checkpoints, restoring, model.tags_free(0), model.tags_free(1), model.checkpoints_free()));
    end
    if (count_redirects == 0) begin
      upper_uops = count_uops;
      upper_groups = count_groups;
    end else begin
      upper_uops = count_uops + 30 * count_redirects;
      upper_groups = count_groups + 5 * count_redirects;
      if (taken_known) begin
        upper_uops = count_taken_uops < upper_uops ? count_taken_uops : upper_uops;
        upper_groups = count_taken_groups < upper_groups ? count_taken_groups : upper_groups;
      end
    end
    check_counter(ADDRESS_UOP_COUNT, "UOP_COUNT", count_uops, upper_uops);
    check_counter(ADDRESS_GROUP_COUNT, "GROUP_COUNT", count_groups, upper_groups);
    check_counter(ADDRESS_STALL_COUNT, "STALL_COUNT", count_stalls, count_stalls);
    check_counter(ADDRESS_REDIRECT_COUNT, "REDIRECT_COUNT", count_redirects, count_redirects);
  endtask

  task automatic check_counter(logic [11:0] address, string name, int lower, int upper);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    if (error) fail($sformatf("%s read failed", name));
    if (int'(data) < lower || int'(data) > upper) begin
      fail($sformatf("%s %0d, expected %0d to %0d", name, data, lower, upper));
    end
  endtask

  task automatic start_run();
    int tags_int;
    int tags_fp;
    int checkpoints;
    bit restoring;
    reset_request = 1'b1;
    repeat (4) @(posedge apb_clk);
    #1 apb_rst_n = 1'b1;
    apb_armed = 1'b1;
    repeat (3) @(posedge apb_clk);
    @(posedge clk);
    reset_request = 1'b0;
    wait_credits_full(200);
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
    expect_control(6, 4, 1'b1);
    read_status(tags_int, tags_fp, checkpoints, restoring);
    if (tags_int != tags_fp || tags_int % 8 != 0 || tags_int < 128 || tags_int > 192 || checkpoints != 64
        || restoring) begin
      fail($sformatf("STATUS after reset: tags %0d/%0d checkpoints %0d restore %b", tags_int, tags_fp, checkpoints,
                     restoring));
    end
    model = new(tags_int);
    apb_cycles(20);
  endtask

  // core reset alone
  task automatic core_reset(int apb_length, bit with_accesses, int keep_ready_low);
    garbage_in_reset = 1'b1;
    @(posedge clk);
    reset_request = 1'b1;
    while (rst_n) @(posedge clk);
    apb_cycles(4);
    if (with_accesses) begin
      expect_read(ADDRESS_STATUS, 32'h0, 1'b1);
      expect_read(ADDRESS_UOP_COUNT, 32'h0, 1'b1);
      expect_read(ADDRESS_REDIRECT_COUNT, 32'h0, 1'b1);
      expect_write(ADDRESS_STALL_COUNT, 32'h0, 1'b1);
      expect_read(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
      expect_control(control_group_width, control_cluster_width, 1'b1);
    end
    apb_cycles(apb_length);
    garbage_in_reset = 1'b0;
    @(posedge clk);
    reset_request = 1'b0;
    ready_low = 1'b1;
    cycles(keep_ready_low);
    ready_low = 1'b0;
  endtask

  // rst_n low for six core cycles, with both of its edges inside one apb_clk period
  task automatic short_core_reset();
    realtime edge_time;
    garbage_in_reset = 1'b1;
    @(posedge apb_clk);
    edge_time = $realtime;
    @(posedge clk);
    reset_request = 1'b1;
    repeat (6) @(posedge clk);
    reset_request = 1'b0;
    @(posedge clk);
    garbage_in_reset = 1'b0;
    if (apb_rise_time != edge_time || reset_fall_time < edge_time
        || reset_rise_time - reset_fall_time > 6.0 * period_ns + 0.01) begin
      fail($sformatf("bench: short reset from %0t to %0t is not inside the apb_clk period from %0t", reset_fall_time,
                     reset_rise_time, edge_time));
    end
  endtask

  task automatic expect_restart(int timeout);
    int start = cycle;
    int groups = total_groups;
    while (total_groups == groups) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("no group renamed in %0d cycles after the core reset", timeout));
        return;
      end
    end
  endtask

  task automatic apb_reset(int length, bit access_after);
    logic [31:0] data;
    bit error;
    int waits;
    @(posedge apb_clk);
    #1 apb_rst_n = 1'b0;
    repeat (length) @(posedge apb_clk);
    #1 apb_rst_n = 1'b1;
    control_group_width = 6;
    control_cluster_width = 4;
    if (access_after) begin
      apb_chained = 1'b1;
      apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits);
      if (error || data != control_read(6, 4)) begin
        fail($sformatf("CONTROL read after APB reset: %h, expected %h, pslverr %b", data, control_read(6, 4), error));
      end
      if (waits < 1) fail($sformatf("CONTROL read during APB reset completed after %0d wait states", waits));
    end
    @(posedge clk);
  endtask

  task automatic redirect_now(int choice, int slot_wanted);
    int start = cycle;
    redirect_choice = choice;
    redirect_slot_wanted = slot_wanted;
    redirect_request = 1'b1;
    while (redirect_request) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("bench: no group to redirect to");
        return;
      end
    end
  endtask

  // returns on the rising edge that takes a decode transfer into the port registers, with no
  // restore running
  task automatic wait_transfer(bit start, int timeout);
    int start_cycle = cycle;
    do begin
      @(posedge clk);
      if (cycle - start_cycle > timeout) begin
        fail($sformatf("bench: no decode transfer %s a block in %0d cycles", start ? "starting" : "inside",
                       timeout));
        return;
      end
    end while (sent_cycle != cycle || sent_start != start || cycle <= restore_until || !rst_n);
  endtask

  // a transfer driven in cycle n enters the port registers on the rising edge of cycle n and the
  // staging register on that of cycle n+1, so a redirect or a falling rst_n driven in cycle n+2
  // meets it staged
  task automatic redirect_behind_transfer(int offset, bit start);
    int group;
    int slot;
    int sent;
    do begin
      wait_transfer(start, 500);
    end while (!failed && !pick_redirect(YOUNGEST, -1, group, slot));
    sent = cycle;
    hold_until = '{sent + offset, sent + offset};
    redirect_choice = YOUNGEST;
    redirect_at = sent + offset;
    while (cycle < sent + offset) @(posedge clk);
    redirect_at = -1;
    if (redirect_cycle != sent + offset) begin
      fail($sformatf("bench: no redirect %0d cycles after the transfer of cycle %0d", offset, sent));
    end
  endtask

  task automatic core_reset_behind_transfer(bit start);
    int sent;
    wait_transfer(start, 500);
    sent = cycle;
    hold_until = '{sent + 2, sent + 2};
    core_reset(2, 1'b0, 0);
    if (reset_fall_cycle != sent + 2) begin
      fail($sformatf("bench: rst_n fell in cycle %0d, not two cycles after the transfer of cycle %0d", reset_fall_cycle,
                     sent));
    end
  endtask

  // STATUS from the model, no restore running
  function automatic logic [31:0] status_word();
    return {9'd0, 7'(model.checkpoints_free()), 8'(model.tags_free(1)), 8'(model.tags_free(0))};
  endfunction

  // rst_n falls delay_ns after the apb_clk edge that starts the read's setup phase and rises at the
  // first falling clk edge at least length cycles later; taken_at is when the handshake model has the
  // core take the read, or -1
  task automatic read_across_reset(input logic [11:0] address, input realtime delay_ns, input int length,
                                   output logic [31:0] data, output bit error, output realtime taken_at);
    realtime setup_time = -1.0;
    int waits;
    taken_at = -1.0;
    fork
      apb_transfer(1'b0, address, 32'h0, data, error, waits);
      begin
        wait (apb_psel && !apb_penable);
        setup_time = apb_rise_time;
        #(setup_time + delay_ns - $realtime);
        garbage_in_reset = 1'b1;
        reset_request = 1'b1;
        assert_core_reset();
        while ($realtime + period_ns / 2 < reset_fall_time + length * period_ns) @(posedge clk);
        reset_request = 1'b0;
        @(posedge clk);
        garbage_in_reset = 1'b0;
      end
      begin
        wait (setup_time >= 0.0);
        for (int n = 0; n < 200 && taken_at < 0.0; n++) begin
          @(posedge clk);
          if (handshake.acknowledge.value && handshake.acknowledge.changed > setup_time) begin
            taken_at = handshake.acknowledge.changed;
          end
        end
      end
    join
  endtask

  // core register reads across a core reset, with renamed uops held unretired so that STATUS and
  // GROUP_COUNT are off their reset values and still while the read crosses. A read ends with
  // apb_pslverr and data 0, or with the value from before the reset if the core took it before rst_n
  // fell, or the reset value if it took it after
  task automatic reads_across_reset();
    logic [11:0] addresses [2] = '{ADDRESS_STATUS, ADDRESS_GROUP_COUNT};
    string names [2] = '{"STATUS", "GROUP_COUNT"};
    int reads = 0;
    int errors = 0;
    realtime shortest = 1.0e9;
    realtime longest = 0.0;
    retire_on = 1'b0;
    for (int eighths = 20; eighths <= 32; eighths++) begin
      foreach (addresses[r]) begin
        for (int k = 0; k < 3; k++) begin
          int length = k == 0 ? 5 : k == 1 ? 29 : $urandom_range(28, 6);
          logic [31:0] held;
          logic [31:0] reset_value;
          logic [31:0] expected;
          logic [31:0] data;
          bit error;
          int waits;
          realtime taken_at;
          bit taken_before;
          bit taken_after;
          set_exact();
          send($urandom_range(6, 2));
          drain(2000, 1'b0);
          expected = r == 0 ? status_word() : 32'(count_groups);
          apb_transfer(1'b0, addresses[r], 32'h0, held, error, waits);
          if (error || held != expected) begin
            fail($sformatf("%s %h ahead of a core reset, pslverr %b, expected %h", names[r], held, error, expected));
          end
          read_across_reset(addresses[r], 1.25 * eighths, length, data, error, taken_at);
          reset_value = r == 0 ? status_word() : 32'd0;
          // a take on the first clk edge after rst_n falls still loads the value from before the reset
          taken_before = taken_at >= 0.0 && taken_at <= reset_fall_time + period_ns;
          taken_after = taken_at > reset_fall_time;
          reads++;
          errors += int'(error);
          if (reset_rise_time - reset_fall_time < shortest) shortest = reset_rise_time - reset_fall_time;
          if (reset_rise_time - reset_fall_time > longest) longest = reset_rise_time - reset_fall_time;
          if (!error && !(taken_before && data == held) && !(taken_after && data == reset_value)) begin
            string allowed = "";
            if (taken_before) allowed = $sformatf("%h (taken before the reset) or ", held);
            if (taken_after) allowed = {allowed, $sformatf("%h (taken after the reset) or ", reset_value)};
            if (taken_at < 0.0) allowed = "never taken by the core, so only ";
            fail($sformatf("%s read, rst_n low %0.3f APB periods after its setup edge for %0.2f core cycles: %h %s",
                           names[r], eighths / 8.0, (reset_rise_time - reset_fall_time) / period_ns, data,
                           {"without pslverr, expected ", allowed, "pslverr"}));
            return;
          end
          apb_cycles(6);
          for (int n = 0; handshake.waiting(); n++) begin
            if (n > 20) begin
              fail("bench: control values not sent again 26 APB cycles after a core reset");
              return;
            end
            @(posedge apb_clk);
          end
        end
      end
    end
    retire_on = 1'b1;
    $display("renamer_tb: reads across a core reset passed, %0d of %0d with pslverr, rst_n low %0.2f to %0.2f cycles",
             errors, reads, shortest / period_ns, longest / period_ns);
  endtask

  function automatic void finish_run();
    if (failed) return;
    $display("FIGURE cycles %0d", cycle);
    $display("renamer_tb: %s passed, %0d uops in %0d groups, %0d redirects", test_name, total_uops, total_groups,
             total_redirects);
    $display("BENCH PASS");
    $finish;
  endfunction

  // tests

  task automatic test_workload();
    longint start_uops;
    int start_cycle;
    real rate;
    start_run();
    traffic_defaults();
    length_min = 3;
    length_max = 3;
    cluster_mode = ALTERNATE;
    transfer_random = 1'b0;
    idle_percent = '{0, 0};
    branch_percent = 0;
    branch_end_percent = 50;
    destination_percent = 80;
    retire_delay = 10;
    retire_sparse = 1'b0;
    set_exact();
    send(4200);
    while (total_uops == 0) @(posedge clk);
    cycles(100);
    start_uops = total_uops;
    start_cycle = cycle;
    cycles(1800);
    rate = real'(total_uops - start_uops) / real'(cycle - start_cycle);
    drain(1000);
    check_quiescent();
    $display("FIGURE uops_per_cycle %0.3f", rate);
    if (rate < 6.0) fail($sformatf("sustained rate %0.3f uops per cycle, below 6", rate));
  endtask

  task automatic probe_block(int cluster, logic [45:0] uops [$], output int latency);
    probe_next = 1'b1;
    queue_block(cluster, uops);
    send(0);
    drain(200);
    latency = probe_latency;
    if (latency != 7) fail($sformatf("uop into an empty queue reached allocate after %0d cycles, expected 7", latency));
  endtask

  task automatic test_latency();
    int latency;
    int worst;
    start_run();
    traffic_defaults();
    set_exact();
    probe_block(0, '{make_uop(1, 0, 5, 1, 0, 5, 1, 1, 9, 0)}, latency);
    $display("FIGURE rename_latency_cycles %0d", latency);
    worst = latency;
    probe_block(1, '{make_uop(1, 1, 7, 1, 1, 7, 0, 0, 0, 1)}, latency);
    worst = latency > worst ? latency : worst;
    probe_block(1, '{make_uop(1, 0, 3, 1, 0, 3, 1, 0, 5, 0), make_uop(1, 0, 3, 1, 0, 3, 1, 1, 7, 0),
                     make_uop(1, 0, 4, 1, 0, 3, 1, 0, 3, 1)}, latency);
    worst = latency > worst ? latency : worst;
    if (worst > 8) fail($sformatf("rename latency %0d cycles, limit 8", worst));

    // one register written twice in a group
    queue_block(0, '{make_uop(1, 0, 1, 1, 0, 1, 0, 0, 0, 0), make_uop(1, 0, 1, 1, 0, 1, 1, 0, 2, 0),
                     make_uop(1, 1, 1, 1, 0, 1, 1, 1, 1, 0)});
    queue_block(1, '{make_uop(1, 1, 1, 1, 1, 1, 1, 0, 1, 1), make_uop(0, 0, 1, 1, 0, 1, 1, 1, 1, 0),
                     make_uop(1, 0, 1, 1, 0, 1, 1, 0, 1, 0)});
    queue_block(0, '{make_uop(1, 0, 1, 1, 0, 1, 1, 1, 1, 0), make_uop(0, 1, 2, 0, 1, 1, 0, 0, 1, 0)});
    send(0);
    drain(300);

    // dense dependences at full rate
    register_span = 3;
    length_min = 1;
    length_max = 6;
    idle_percent = '{0, 0};
    send(400);
    drain(2000);
    register_span = 32;
    length_max = 3;
    cluster_mode = ALTERNATE;
    transfer_random = 1'b0;
    send(200);
    drain(1000);
    check_quiescent();
  endtask

  task automatic test_blocks();
    int lengths [8] = '{5, 7, 8, 9, 1, 2, 4, 6};
    start_run();
    traffic_defaults();
    length_min = 1;
    length_max = 32;
    idle_percent = '{20, 20};
    retire_delay = 6;
    set_exact();
    send(500);
    drain(6000);

    // queues filled while allocate holds
    foreach (lengths[i]) begin
      length_min = lengths[i];
      length_max = lengths[i];
      cluster_mode = ALTERNATE;
      transfer_random = 1'b0;
      idle_percent = '{0, 0};
      ready_low = 1'b1;
      send(40);
      cycles(100);
      ready_low = 1'b0;
      drain(1500);
    end

    length_min = 1;
    length_max = 6;
    cluster_mode = RUNS;
    transfer_random = 1'b1;
    idle_percent = '{5, 5};
    send(300);
    drain(3000);

    crossed_starts();
    check_quiescent();
  endtask

  // block seq+1 starts on cluster early one cycle before block seq starts on the other cluster, into
  // empty queues, so the sequence probe of the staged start alone links the two blocks
  task automatic crossed_start(int early, logic [7:0] seq);
    logic [45:0] uops [2][$];
    int first [2];
    int sent [2];
    int gap = int'(8'(seq - next_seq));
    length_min = 1;
    length_max = 6;
    cluster_mode = RANDOM;
    transfer_random = 1'b1;
    idle_percent = '{0, 0};
    if (gap > 0) begin
      send(gap);
      drain(3000);
    end
    if (next_seq != seq) fail($sformatf("bench: next block %0d, expected %0d", next_seq, seq));

    for (int b = 0; b < 2; b++) begin
      int length = $urandom_range(3, 1);
      for (int k = 0; k < length; k++) uops[b].push_back(random_uop(k == length - 1));
    end
    first[0] = next_serial;
    first[1] = next_serial + uops[0].size();
    queue_block(1 - early, uops[0]);
    queue_block(early, uops[1]);
    transfer_random = 1'b0;
    hold_until[early] = cycle + 3;
    hold_until[1 - early] = cycle + 4;
    send(0);
    wait_sent(20);
    for (int b = 0; b < 2; b++) sent[b] = uop_sent[first[b] % UOP_SLOTS];
    if (sent[1] + 1 != sent[0]) begin
      fail($sformatf("bench: block %0d sent in cycle %0d and block %0d in cycle %0d, not a cycle apart", seq,
                     sent[0], 8'(seq + 1), sent[1]));
    end

    while (transfer_serial != next_serial) begin
      @(posedge clk);
      if (cycle > sent[0] + 16) begin
        fail($sformatf("block %0d on cluster %0d, started a cycle before block %0d on cluster %0d, not renamed %0d cycles later",
                       8'(seq + 1), early, seq, 1 - early, cycle - sent[1]));
        return;
      end
    end
    drain(300);
  endtask

  // every run of trailing ones in the earlier sequence number, the wrap included, from both clusters
  task automatic crossed_starts();
    logic [7:0] targets [10] = '{1, 3, 7, 15, 31, 63, 127, 130, 191, 255};
    for (int early = 0; early < 2; early++) begin
      foreach (targets[i]) crossed_start(early, targets[i]);
    end
  endtask

  task automatic test_backpressure();
    traffic_defaults();
    ready_mode = AFTER_VALID;
    start_run();
    length_min = 1;
    length_max = 8;
    retire_delay = 5;
    set_exact();

    // allocate that waits for alloc_valid, from reset and again after each drain
    send(60);
    drain(3000);
    ready_drop_percent = 50;
    send(60);
    drain(3000);
    idle_percent = '{0, 0};
    transfer_random = 1'b0;
    ready_drop_percent = 20;
    send(80);
    drain(3000);
    if (count_stalls == 0) fail("bench: allocate never held alloc_ready low with a group shown");
    check_quiescent();
    $display("renamer_tb: allocate waiting for alloc_valid passed, %0d uops", total_uops);
    idle_percent = '{10, 10};
    transfer_random = 1'b1;

    ready_mode = PERCENT;
    ready_percent = 50;
    send(150);
    wait_sent(3000);
    ready_percent = 85;
    send(150);
    wait_sent(3000);
    ready_percent = 15;
    send(60);
    wait_sent(3000);
    ready_mode = BURSTS;
    ready_percent = 50;
    send(150);
    wait_sent(3000);
    ready_mode = TOGGLE;
    send(100);
    wait_sent(3000);
    ready_mode = PERCENT;
    ready_percent = 95;
    idle_percent = '{0, 0};
    send(150);
    wait_sent(3000);
    ready_low = 1'b1;
    cycles(30);
    ready_low = 1'b0;
    ready_mode = BURSTS;
    ready_burst_max = 3;
    ready_percent = 70;
    send(150);
    drain(4000);
    check_quiescent();
  endtask

  // slot 0 of a group retires before a redirect to slot 1 with a full free list
  task automatic restore_after_retire(bit fp);
    int first = rob_tail;
    retire_stop = first + 1;
    queue_block(0, '{make_uop(1, fp, 1, 0, 0, 0, 0, 0, 0, 0), make_uop(1, fp, 2, 1, fp, 1, 0, 0, 0, 1),
                     make_uop(1, fp, 1, 1, fp, 1, 1, fp, 2, 0)});
    send(0);
    wait_sent(100);
    while (rob_head != first + 1) @(posedge clk);
    cycles(3);
    redirect_now(YOUNGEST, 1);
    if (model.map[fp][1] != 8'd32 || model.map[fp][2] != 8'd33) fail("bench: restore sequence not modelled");
    retire_stop = NEVER;
    queue_block(1, '{make_uop(1, fp, 1, 1, fp, 1, 1, fp, 2, 0), make_uop(1, fp, 2, 1, fp, 2, 1, fp, 1, 0)});
    send(0);
    drain(300);
  endtask

  task automatic test_restore();
    int tags_int;
    int tags_fp;
    int checkpoints;
    bit restoring;
    start_run();
    traffic_defaults();
    retire_delay = 0;
    transfer_random = 1'b0;
    idle_percent = '{0, 0};
    set_exact();
    restore_after_retire(1'b0);
    restore_after_retire(1'b1);
    check_quiescent();

    // a redirect in the cycle that frees the oldest checkpoint
    length_min = 3;
    length_max = 3;
    cluster_mode = ALTERNATE;
    branch_end_percent = 100;
    retire_delay = 6;
    send(100000);
    for (int i = 0; i < 4; i++) begin
      cycles(40);
      redirect_with_free = 1'b1;
      redirect_now(YOUNGEST, -1);
      redirect_with_free = 1'b0;
    end
    blocks_left = 0;
    drain(2000);
    if (redirects_with_free == 0) fail("bench: no redirect met a checkpoint free");
    check_quiescent();

    // redirects at random, some during a restore, with older slots retired
    transfer_random = 1'b1;
    idle_percent = '{10, 10};
    length_min = 1;
    length_max = 8;
    branch_percent = 25;
    retire_delay = 1;
    redirect_permille = 60;
    redirect_gap = 6;
    restart_percent = 40;
    send(500);
    wait_sent(8000);
    redirect_permille = 0;
    restart_percent = 0;
    drain(2000);
    check_quiescent();

    // restores next to the row ends of both free lists
    retire_delay = 0;
    transfer_random = 1'b0;
    idle_percent = '{0, 0};
    for (int fp = 1; fp >= 0; fp--) begin
      restore_at_position(fp, 7);
      restore_at_position(fp, model.free_tags - 1);
      restore_at_position(fp, model.free_tags + 7);
    end
    check_quiescent();
  endtask

  // the group's first tag sits in the last bank of a row. its slot 0 retires into the last bank of
  // the row before, which opens the next row's clock gate with none of its banks written, and the
  // restored list holds one entry more than FREE_TAGS until the replay reads that next row
  task automatic restore_at_position(bit fp, int position);
    logic [45:0] uops [$];
    int positions = model.free_tags + 8;
    int pad = (position - model.head[fp] % positions + positions) % positions;
    int cluster = 0;
    int first;
    while (pad > 0) begin
      uops.delete();
      for (int i = 0; i < 3 && pad > 0; i++) begin
        uops.push_back(make_uop(1, fp, $urandom_range(31, 0), 1, fp, $urandom_range(31, 0), 0, 0, 0, 0));
        pad--;
      end
      queue_block(cluster, uops);
      cluster = 1 - cluster;
    end
    send(0);
    drain(2000);
    if (model.head[fp] % positions != position || model.tags_free(fp) != model.free_tags) begin
      fail($sformatf("bench: %s head at position %0d with %0d tags free, expected %0d with %0d", fp ? "FP" : "integer",
                     model.head[fp] % positions, model.tags_free(fp), position, model.free_tags));
    end

    first = rob_tail;
    retire_stop = first + 1;
    queue_block(0, '{make_uop(1, fp, 1, 0, 0, 0, 0, 0, 0, 0), make_uop(1, fp, 2, 1, fp, 1, 0, 0, 0, 1),
                     make_uop(1, fp, 1, 1, fp, 1, 1, fp, 2, 0)});
    send(0);
    wait_sent(100);
    while (rob_head != first + 1) @(posedge clk);
    cycles(3);
    redirect_now(YOUNGEST, 1);
    retire_stop = NEVER;
    queue_block(1, '{make_uop(1, fp, 1, 1, fp, 1, 1, fp, 2, 0), make_uop(1, fp, 2, 1, fp, 2, 1, fp, 1, 0)});
    send(0);
    drain(300);
  endtask

  // the replay takes most of the tags left after the restore, nothing retires, and the new path is
  // sent from the first cycle after the redirect
  task automatic restore_near_empty(bit fp, int replay, int left, bit probe);
    logic [45:0] uops [$];
    int fill;
    int extra;
    int cluster = 0;
    int group;
    int latency;
    int tags_int;
    int tags_fp;
    int checkpoints;
    bit restoring;
    retire_on = 1'b0;
    fill = model.tags_free(fp) - replay - left;
    while (fill > 0) begin
      uops.delete();
      for (int i = 0; i < 3 && fill > 0; i++) begin
        uops.push_back(make_uop(1, fp, $urandom_range(31, 0), 1, fp, $urandom_range(31, 0), 1, !fp,
                                $urandom_range(31, 0), 0));
        fill--;
      end
      queue_block(cluster, uops);
      cluster = 1 - cluster;
    end
    send(0);
    drain(3000, 1'b0);

    // one group of six from both clusters with the branch in slot replay, and younger slots that
    // take tags the restore gives back
    extra = 5 - replay < left ? 5 - replay : left;
    for (int c = 0; c < 2; c++) begin
      uops.delete();
      for (int k = 3 * c; k < 3 * c + 3; k++) begin
        bit destination = k < replay || (k > replay && k - replay <= extra);
        uops.push_back(make_uop(destination, fp, $urandom_range(31, 0), 1, fp, $urandom_range(31, 0), 0, 0, 0,
                                k == replay));
      end
      queue_block(c, uops);
    end
    send(0);
    drain(300, 1'b0);
    group = group_tail - 1;
    if (group_count[group % GROUP_SLOTS] != 6 || model.tags_free(fp) != left - extra) begin
      fail($sformatf("bench: setup group of %0d uops leaves %0d tags", group_count[group % GROUP_SLOTS],
                     model.tags_free(fp)));
    end

    new_path_held = 1'b1;
    probe_next = probe;
    for (int c = 0; c < 2; c++) begin
      uops.delete();
      for (int k = 0; k < 3; k++) begin
        uops.push_back(make_uop(1, fp, $urandom_range(31, 0), 1, fp, $urandom_range(31, 0), 1, fp,
                                $urandom_range(31, 0), 0));
      end
      queue_block(c, uops);
    end
    redirect_now(YOUNGEST, replay);
    if (last_redirect_group != group) fail("bench: redirect missed the setup group");
    cycles(30);
    if (model.tags_free(fp) != 0) begin
      fail($sformatf("%0d tags unused 30 cycles after the restore while new-path uops wait for them",
                     model.tags_free(fp)));
    end
    read_status(tags_int, tags_fp, checkpoints, restoring);
    if (tags_int != model.tags_free(0) || tags_fp != model.tags_free(1) || restoring) begin
      fail($sformatf("STATUS after a restore into a near empty list: tags %0d/%0d restore %b, expected %0d/%0d 0",
                     tags_int, tags_fp, restoring, model.tags_free(0), model.tags_free(1)));
    end
    if (probe) begin
      latency = probe_latency;
      if (uop_sent[probe_serial % UOP_SLOTS] != redirect_cycle + 1) begin
        fail("bench: probe not sent right after the redirect");
      end
      $display("FIGURE redirect_latency_cycles %0d", latency);
      if (latency < 0 || latency > 8) begin
        fail($sformatf("uop sent in the first cycle after a redirect shown after %0d cycles, limit 8", latency));
      end
    end
    retire_on = 1'b1;
    drain(3000);
  endtask

  task automatic test_scarce();
    start_run();
    traffic_defaults();

    // restores into near empty free lists
    transfer_random = 1'b0;
    idle_percent = '{0, 0};
    set_exact();
    restore_near_empty(1'b0, 5, 1, 1'b1);
    restore_near_empty(1'b1, 4, 2, 1'b0);
    restore_near_empty(1'b0, 3, 0, 1'b0);
    check_quiescent();
    $display("renamer_tb: restores into near empty free lists passed");
    traffic_defaults();

    // every checkpoint in use: branch groups with nothing retired
    retire_on = 1'b0;
    length_min = 3;
    length_max = 3;
    cluster_mode = ALTERNATE;
    transfer_random = 1'b0;
    idle_percent = '{0, 0};
    branch_percent = 0;
    branch_end_percent = 100;
    destination_percent = 20;
    set_exact();
    send(200);
    cycles(200);
    if (model.checkpoints_free() != 0) fail($sformatf("bench: %0d checkpoints still free", model.checkpoints_free()));
    redirect_now(OLDEST, -1);
    blocks_left = 0;
    send(100);
    cycles(100);
    retire_on = 1'b1;
    drain(3000);
    check_quiescent();

    // free lists held near empty by a slow retire
    destination_percent = 100;
    branch_end_percent = 30;
    retire_lanes = 1;
    retire_delay = 2;
    fp_percent = 0;
    send(120);
    drain(3000);
    fp_percent = 100;
    send(120);
    drain(3000);
    fp_percent = 50;
    retire_lanes = 2;
    retire_percent = 60;
    length_min = 1;
    length_max = 8;
    transfer_random = 1'b1;
    cluster_mode = RANDOM;
    send(150);
    drain(4000);

    // checkpoints freed slowly, so groups end at a branch after a varied prefix
    branch_percent = 0;
    branch_end_percent = 100;
    destination_percent = 30;
    retire_lanes = 6;
    retire_percent = 100;
    free_percent = 8;
    send(150);
    drain(4000);
    free_percent = 100;

    // both kinds scarce at once, with redirects
    branch_percent = 30;
    destination_percent = 90;
    free_percent = 20;
    redirect_permille = 30;
    send(150);
    wait_sent(6000);
    redirect_permille = 0;
    drain(4000);
    check_quiescent();
  endtask

  task automatic test_redirect();
    int spacings [7] = '{1, 2, 3, 4, 5, 2, 1};
    int firsts [7] = '{YOUNGEST, YOUNGEST, YOUNGEST, YOUNGEST, YOUNGEST, LATER_OF_TWO, YOUNGEST};
    int seconds [7] = '{OLDER_CHECKPOINT, OLDER_CHECKPOINT, OLDER_CHECKPOINT, OLDER_CHECKPOINT, OLDER_CHECKPOINT,
                        SAME_EARLIER, SAME_SLOT};
    start_run();
    traffic_defaults();
    length_min = 1;
    length_max = 10;
    branch_percent = 20;
    retire_delay = 20;
    set_exact();
    send(100000);
    cycles(80);

    // a second redirect one to five cycles after the first, each followed by checked traffic
    foreach (spacings[i]) begin
      int earlier_restarts = restarts;
      int first_group;
      int first_slot;
      restart_spacing = spacings[i];
      restart_choice = seconds[i];
      restart_percent = 100;
      redirect_now(firsts[i], -1);
      first_group = last_redirect_group;
      first_slot = last_redirect_slot;
      restart_percent = 0;
      cycles(spacings[i] + 1);
      if (restarts != earlier_restarts + 1) begin
        fail($sformatf("bench: no second redirect %0d cycles after the first", spacings[i]));
      end
      if (seconds[i] == OLDER_CHECKPOINT && group_checkpoint[last_redirect_group % GROUP_SLOTS]
                                            == group_checkpoint[first_group % GROUP_SLOTS]) begin
        fail("bench: second redirect named the same checkpoint");
      end
      if (seconds[i] != OLDER_CHECKPOINT
          && (last_redirect_group != first_group || last_redirect_slot > first_slot)) begin
        fail("bench: second redirect left the first one's group");
      end
      cycles($urandom_range(60, 40));
    end
    restart_spacing = 0;
    restart_choice = OLDER;
    $display("renamer_tb: second redirects during a restore passed");

    // the newest transfer in the port registers or staged, at a block start or inside a block
    for (int i = 0; i < 8; i++) begin
      redirect_behind_transfer(1 + i % 2, i[1]);
      cycles($urandom_range(40, 20));
    end
    $display("renamer_tb: redirects behind a recent transfer passed");

    for (int i = 0; i < 24; i++) begin
      // some redirects find the queues and the output buffer full
      if (i % 3 == 0) begin
        ready_low = 1'b1;
        cycles($urandom_range(25, 5));
      end
      stall_after_redirect = (i % 2 == 0) ? $urandom_range(60, 20) : 0;
      redirect_choice = (i % 4 == 1) ? OLDEST : ANY;
      redirect_slot_wanted = -1;
      restart_percent = (i % 5 == 2) ? 100 : 0;
      redirect_request = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 30 && redirect_request; wait_cycles++) @(posedge clk);
      ready_low = 1'b0;
      redirect_now(redirect_choice, -1);
      stall_after_redirect = 0;
      restart_percent = 0;
      ready_mode = (i % 2 == 0) ? ALWAYS : PERCENT;
      ready_percent = 80;
      cycles($urandom_range(70, 25));
    end
    blocks_left = 0;
    ready_mode = ALWAYS;
    drain(3000);
    check_quiescent();
  endtask

  task automatic test_core_reset();
    int apb_delays [2] = '{1, 3};
    start_run();
    traffic_defaults();
    length_min = 1;
    length_max = 8;
    branch_percent = 15;

    // a width limit set by software, then a core reset too short for apb_clk to sample
    write_control(3, 2);
    set_exact();
    send(100000);
    cycles(200);
    set_bound(3, 2);
    idle_percent = '{0, 0};
    short_core_reset();
    expect_restart(300);
    cycles(300);
    blocks_left = 0;
    drain(3000);
    expect_control(3, 2, 1'b1);
    set_exact();
    send(150);
    drain(2000);
    check_quiescent();

    // an APB reset while the control values are sent again
    foreach (apb_delays[i]) begin
      send(100000);
      cycles(150);
      short_core_reset();
      repeat (apb_delays[i]) @(posedge apb_clk);
      set_bound(6, 4);
      apb_reset(2, 1'b1);
      expect_restart(300);
      cycles(300);
      blocks_left = 0;
      drain(3000);
      expect_control(6, 4, 1'b1);
      core_group_width = 6;
      core_cluster_width = 4;
      set_exact();
      send(150);
      drain(2000);
      check_quiescent();
      write_control(3, 2);
    end
    write_control(6, 4);
    idle_percent = '{10, 10};
    $display("renamer_tb: short core resets passed");

    ready_mode = PERCENT;
    ready_percent = 70;
    set_exact();
    send(100000);
    cycles(250);

    // groups held in every stage across the reset must not survive it
    ready_low = 1'b1;
    cycles(20);
    set_bound(control_group_width, control_cluster_width);
    idle_percent = '{0, 0};
    core_reset(4, 1'b1, 40);
    if (first_transfer_cycle != first_sendable_cycle + 1) fail("bench: first transfer not right after the credit");
    if (first_credit_cycle < release_cycle + 2) fail("credit returned while the core domain was in reset");
    cycles(300);
    blocks_left = 0;
    drain(3000);
    check_quiescent();
    set_exact();
    send(200);
    drain(2000);
    check_quiescent();

    // core reset during a restore
    ready_mode = ALWAYS;
    redirect_gap = 1000;
    send(100000);
    cycles(150);
    redirect_now(YOUNGEST, -1);
    cycles(2);
    set_bound(control_group_width, control_cluster_width);
    core_reset(2, 1'b0, 0);
    cycles(200);
    blocks_left = 0;
    drain(3000);
    check_quiescent();

    // core reset with a transfer in the staging register, at a block start and inside a block
    for (int i = 0; i < 2; i++) begin
      set_exact();
      send(100000);
      cycles(150);
      set_bound(control_group_width, control_cluster_width);
      core_reset_behind_transfer(i[0]);
      expect_restart(300);
      cycles(200);
      blocks_left = 0;
      drain(3000);
      check_quiescent();
      set_exact();
      send(150);
      drain(2000);
      check_quiescent();
    end
    $display("renamer_tb: core resets behind a staged transfer passed");

    // core register reads crossing when rst_n falls, then checked traffic
    reads_across_reset();
    traffic_defaults();
    length_min = 1;
    length_max = 8;
    branch_percent = 15;
    set_exact();
    send(150);
    drain(2000);
    check_quiescent();
  endtask

  function automatic int grant_share(int pool, int step);
    int left = pool - 7 * step;
    if (step < 0 || left <= 0) return 0;
    return left > 7 ? 7 : left;
  endfunction

  // with no traffic the grant alone is shown, seven a cycle from cycle 16
  function automatic void check_grant();
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < GRANT_LOG; n++) begin
        int uops = grant_share(UOP_POOL, n - CREDIT_WAIT);
        int blocks = grant_share(BLOCK_POOL, n - CREDIT_WAIT);
        if (grant_uops[c][n] != uops || grant_blocks[c][n] != blocks) begin
          fail($sformatf("cluster %0d credits %0d/%0d in core cycle %0d after the rst_n release, expected %0d/%0d", c,
                         grant_uops[c][n], grant_blocks[c][n], n, uops, blocks));
          return;
        end
      end
    end
  endfunction

  // the clusters count credits only from the latest cycle that the credit rule allows
  task automatic test_reset_order();
    traffic_defaults();
    credit_from = CREDIT_WAIT;
    credit_wait_check = 1'b1;
    start_run();
    check_grant();
    length_min = 1;
    length_max = 8;
    set_exact();
    send(300);
    drain(3000);
    check_quiescent();

    // core resets in mid-traffic, long and short
    for (int i = 0; i < 2; i++) begin
      send(100000);
      cycles(200);
      set_bound(6, 4);
      idle_percent = '{0, 0};
      if (i == 0) begin
        core_reset(4, 1'b0, 0);
      end else begin
        short_core_reset();
      end
      expect_restart(300);
      cycles(200);
      blocks_left = 0;
      drain(3000);
      set_exact();
      idle_percent = '{10, 10};
      send(150);
      drain(2000);
      check_quiescent();
    end
  endtask

  task automatic test_apb_reset();
    start_run();
    apb_reset_cases();
  endtask

  task automatic apb_reset_cases();
    traffic_defaults();
    write_control(5, 3);
    expect_control(5, 3, 1'b1);
    set_exact();
    send(100000);
    cycles(200);

    // APB reset alone in mid-traffic, the core moving from 5 and 3 to 6 and 4
    set_bound(6, 4);
    apb_reset(6, 1'b1);
    cycles(300);
    blocks_left = 0;
    drain(3000);
    apb_cycles(30);
    core_group_width = 6;
    core_cluster_width = 4;
    set_exact();
    send(150);
    drain(2000);

    // control write, then a core reset alone, after which the core must use 4 and 2
    write_control(4, 2);
    send(100000);
    cycles(150);
    set_bound(4, 2);
    idle_percent = '{0, 0};
    core_reset(4, 1'b1, 0);
    cycles(300);
    blocks_left = 0;
    drain(3000);
    expect_control(4, 2, 1'b1);
    set_exact();
    send(150);
    drain(2000);

    // CONTROL written during a core reset completes at once and applies after it
    send(100000);
    cycles(100);
    set_bound(4, 2);
    garbage_in_reset = 1'b1;
    reset_request = 1'b1;
    while (rst_n) @(posedge clk);
    apb_cycles(4);
    write_control(3, 1, 1'b1);
    expect_control(3, 1, 1'b1);
    apb_cycles(2);
    garbage_in_reset = 1'b0;
    reset_request = 1'b0;
    cycles(300);
    blocks_left = 0;
    drain(3000);
    set_exact();
    send(100);
    drain(2000);
    check_quiescent();
    write_control(6, 4);
    set_exact();
    send(100);
    drain(1000);
    check_quiescent();
  endtask

  task automatic test_registers();
    int widths [7][2] = '{'{1, 1}, '{2, 1}, '{3, 3}, '{6, 1}, '{5, 4}, '{1, 4}, '{6, 4}};
    logic [11:0] bad_addresses [10] = '{12'h00C, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002,
                                       12'h007, 12'h013};
    logic [31:0] data;
    bit error;
    int waits;
    start_run();
    traffic_defaults();

    // map, errors and read-only registers
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
    foreach (bad_addresses[i]) begin
      expect_read(bad_addresses[i], 32'h0, 1'b1);
      expect_write(bad_addresses[i], 32'h0000_0011, 1'b1);
    end
    expect_write(ADDRESS_ID, 32'h0, 1'b1);
    expect_write(ADDRESS_STATUS, 32'h0, 1'b1);
    expect_write(ADDRESS_UOP_COUNT, 32'h0, 1'b1);
    expect_write(ADDRESS_GROUP_COUNT, 32'h0, 1'b1);
    expect_write(ADDRESS_STALL_COUNT, 32'h0, 1'b1);
    expect_write(ADDRESS_REDIRECT_COUNT, 32'h0, 1'b1);
    expect_write(12'h005, 32'h0000_0011, 1'b1);
    expect_read(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
    expect_control(6, 4, 1'b1);

    // CONTROL limits
    for (int group = 0; group < 8; group++) begin
      for (int cluster = 0; cluster < 8; cluster++) begin
        bit valid = group >= 1 && group <= 6 && cluster >= 1 && cluster <= 4;
        expect_write(ADDRESS_CONTROL, control_value(group, cluster) | 32'h5A5A_5A88 & ~32'h77, !valid);
        if (valid) begin
          control_group_width = group;
          control_cluster_width = cluster;
        end
        expect_control(control_group_width, control_cluster_width, 1'b1);
      end
    end
    write_control(6, 4);

    // back to back CONTROL writes
    apb_transfer(1'b1, ADDRESS_CONTROL, control_value(2, 2), data, error, waits, 1'b1);
    if (error) fail("first of two CONTROL writes failed");
    apb_transfer(1'b1, ADDRESS_CONTROL, control_value(3, 4), data, error, waits, 1'b1);
    if (error) fail("second of two CONTROL writes failed");
    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits);
    if (error || data != control_read(3, 4)) fail($sformatf("CONTROL after two writes %h", data));
    control_group_width = 3;
    control_cluster_width = 4;
    core_group_width = 3;
    core_cluster_width = 4;

    // group and cluster limits in traffic
    length_min = 1;
    length_max = 9;
    retire_delay = 3;
    foreach (widths[i]) begin
      write_control(widths[i][0], widths[i][1]);
      set_exact();
      send(80);
      drain(3000);
    end

    // a CONTROL change in mid-traffic takes effect between groups
    send(100000);
    cycles(100);
    set_bound(6, 4);
    write_control(2, 3);
    cycles(20);
    set_bound(2, 3);
    cycles(100);
    blocks_left = 0;
    drain(2000);

    // counter read in mid-traffic
    write_control(6, 4);
    set_exact();
    send(100000);
    cycles(200);
    begin
      int lower = count_uops;
      int upper;
      apb_transfer(1'b0, ADDRESS_UOP_COUNT, 32'h0, data, error, waits);
      upper = count_uops;
      foreach (pipe.groups[i]) upper += pipe.groups[i].count;
      if (error || int'(data) < lower || int'(data) > upper) begin
        fail($sformatf("UOP_COUNT %0d in mid-traffic outside %0d to %0d", data, lower, upper));
      end
    end
    blocks_left = 0;
    drain(2000);
    check_quiescent();
  endtask

  // CONTROL reads of the control_wait test, by the apb_clk edge ahead of each access cycle
  int          wait_read_edges [$];
  logic [31:0] wait_read_words [$];
  bit          wait_read_errors [$];
  bit          wait_read_model [$];
  bit [3:0]    wait_edges_read = '0;

  task automatic note_control_read(input bit chain = 1'b0);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits, chain);
    wait_read_edges.push_back(read_edge);
    wait_read_words.push_back(data);
    wait_read_errors.push_back(error);
    wait_read_model.push_back(read_wait);
  endtask

  // returns 1 ns after apb_clk edge index
  task automatic wait_apb_edge(int index);
    if (apb_edge_index >= index) begin
      fail($sformatf("bench: apb_clk edge %0d has passed", index));
      return;
    end
    while (apb_edge_index < index) begin
      @(posedge apb_clk);
      #1;
    end
  endtask

  // back to back reads, the first in the access cycle after edge first
  task automatic control_reads(int first, int count);
    wait_apb_edge(first - 1);
    apb_chained = 1'b1;
    for (int i = 0; i < count; i++) note_control_read(i < count - 1);
  endtask

  function automatic string edge_text(int index);
    return index == NEVER ? "none" : $sformatf("%0d", index);
  endfunction

  // control_wait must be set from edge rise up to edge fall and agree with the model
  function automatic void check_control_wait(string scenario, int rise, int fall);
    string reads = "";
    foreach (wait_read_edges[i]) begin
      int index = wait_read_edges[i];
      bit expected = index >= rise && index < fall;
      logic [31:0] word = wait_read_words[i];
      reads = {reads, $sformatf(" %0d:%0d", index, word[8])};
      if (wait_read_errors[i]) begin
        fail($sformatf("%s: CONTROL read after apb_clk edge %0d failed", scenario, index));
      end else if (word[8] != expected) begin
        fail($sformatf("%s: control_wait %0d after apb_clk edge %0d, expected %0d (rise on edge %s, fall on edge %s)",
                       scenario, word[8], index, expected, edge_text(rise), edge_text(fall)));
      end else if (word[8] != wait_read_model[i]) begin
        fail($sformatf("%s: control_wait %0d after apb_clk edge %0d, the handshake model gives %0d", scenario, word[8],
                       index, wait_read_model[i]));
      end else if ((word & ~32'h100) != control_value(control_group_width, control_cluster_width)) begin
        fail($sformatf("%s: CONTROL %h after apb_clk edge %0d, widths %0d and %0d expected", scenario, word, index,
                       control_group_width, control_cluster_width));
      end
      wait_edges_read |= {index == fall, index == fall - 1, index == rise, index == rise - 1};
    end
    $display("renamer_tb: %s: rise on apb_clk edge %s, fall on edge %s, reads (edge:control_wait)%s", scenario,
             edge_text(rise), edge_text(fall), reads);
    wait_read_edges.delete();
    wait_read_words.delete();
    wait_read_errors.delete();
    wait_read_model.delete();
  endfunction

  function automatic void check_reset_margins();
    if (reset_low_margin < 0.1 || reset_release_margin < 0.1) begin
      fail($sformatf("bench: core reset edges %0.3f ns and %0.3f ns from an apb_clk edge", reset_low_margin,
                     reset_release_margin));
    end
  endfunction

  task automatic test_control_wait();
    int groups;
    start_run();
    traffic_defaults();

    // every reserved bit written as one, bit 8 among them, then reads with groups flowing
    expect_write(ADDRESS_CONTROL, control_value(5, 3) | ~32'h77, 1'b0);
    control_group_width = 5;
    control_cluster_width = 3;
    core_group_width = 5;
    core_cluster_width = 3;
    note_control_read();
    set_exact();
    send(100000);
    cycles(100);
    groups = total_groups;
    repeat (6) begin
      note_control_read();
      cycles(20);
    end
    if (total_groups == groups) fail("bench: no group renamed while CONTROL was read");
    check_control_wait("groups flowing", NEVER, NEVER);
    blocks_left = 0;
    drain(3000);
    write_control(6, 4);

    // core reset with the APB domain running, the second pass reading on the other edges
    wait_edges_read = '0;
    for (int pass = 0; pass < 2; pass++) begin
      int start = apb_edge_index + 6;
      fork
        control_reads(start - 3 + pass, 10);
        begin
          wait_apb_edge(start);
          garbage_in_reset = 1'b1;
          reset_request = 1'b1;
          wait_apb_edge(start + 8);
          garbage_in_reset = 1'b0;
          reset_request = 1'b0;
        end
      join
      check_reset_margins();
      check_control_wait($sformatf("core reset, pass %0d", pass + 1), reset_low_apb_edge + 2,
                         reset_release_apb_edge + 5);
    end
    if (wait_edges_read != 4'b1111) fail($sformatf("bench: reads missed an edge next to the rise or fall (%b)",
                                                   wait_edges_read));

    // core reset inside an APB reset
    wait_edges_read = '0;
    for (int pass = 0; pass < 2; pass++) begin
      int start = apb_edge_index + 3;
      fork
        control_reads(start + 11 + 2 * pass, 4 - pass);
        begin
          wait_apb_edge(start);
          apb_rst_n = 1'b0;
          wait_apb_edge(start + 2);
          garbage_in_reset = 1'b1;
          reset_request = 1'b1;
          wait_apb_edge(start + 6);
          garbage_in_reset = 1'b0;
          reset_request = 1'b0;
          wait_apb_edge(start + 10);
          apb_rst_n = 1'b1;
        end
      join
      check_reset_margins();
      if (wait_read_edges[0] != start + 12 + pass) fail("bench: first read after the APB reset misplaced");
      check_control_wait($sformatf("core reset inside an APB reset, pass %0d", pass + 1), reset_low_apb_edge + 2,
                         start + 15);
    end
    if (wait_edges_read[3:2] != 2'b11) fail($sformatf("bench: reads missed an edge next to the fall (%b)",
                                                      wait_edges_read));

    // APB reset alone with groups flowing, read from the first access cycle after it
    set_bound(6, 4);
    send(100000);
    cycles(100);
    for (int pass = 0; pass < 2; pass++) begin
      int start = apb_edge_index + 3;
      groups = total_groups;
      fork
        control_reads(start + 4 + 2 * pass, 4);
        begin
          wait_apb_edge(start);
          apb_rst_n = 1'b0;
          wait_apb_edge(start + 3);
          apb_rst_n = 1'b1;
        end
      join
      if (wait_read_edges[0] != start + 5 + pass) fail("bench: first read after the APB reset misplaced");
      check_control_wait($sformatf("APB reset alone, pass %0d", pass + 1), NEVER, NEVER);
      if (total_groups == groups) fail("bench: no group renamed across the APB reset");
    end
    blocks_left = 0;
    drain(3000);

    // a CONTROL write in a core reset, bit 8 clear and the other reserved bits set
    wait_apb_edge(apb_edge_index + 1);
    garbage_in_reset = 1'b1;
    reset_request = 1'b1;
    apb_cycles(4);
    expect_write(ADDRESS_CONTROL, control_value(4, 2) | ~32'h177, 1'b0, 1'b1);
    control_group_width = 4;
    control_cluster_width = 2;
    note_control_read();
    garbage_in_reset = 1'b0;
    reset_request = 1'b0;
    apb_cycles(8);
    note_control_read();
    check_reset_margins();
    check_control_wait("CONTROL write in a core reset", reset_low_apb_edge + 2, reset_release_apb_edge + 5);
    set_exact();
    send(150);
    drain(2000);
    check_quiescent();
    write_control(6, 4);
  endtask

  task automatic test_mixed();
    start_run();
    traffic_defaults();
    set_exact();
    for (int phase = 0; phase < 12; phase++) begin
      length_min = $urandom_range(3, 1);
      length_max = length_min + $urandom_range(12, 0);
      cluster_mode = $urandom_range(2, 0);
      transfer_random = 1'($urandom);
      idle_percent[0] = $urandom_range(30, 0);
      idle_percent[1] = $urandom_range(30, 0);
      branch_percent = $urandom_range(40, 0);
      destination_percent = $urandom_range(100, 40);
      fp_percent = $urandom_range(100, 0);
      register_span = $urandom_range(1, 0) ? 32 : $urandom_range(6, 2);
      ready_mode = $urandom_range(2, 0);
      ready_percent = $urandom_range(95, 40);
      retire_delay = $urandom_range(12, 0);
      retire_lanes = $urandom_range(6, 1);
      retire_percent = $urandom_range(100, 50);
      free_percent = $urandom_range(100, 30);
      redirect_permille = $urandom_range(1, 0) ? $urandom_range(40, 5) : 0;
      redirect_gap = $urandom_range(20, 3);
      restart_percent = $urandom_range(30, 0);
      send(120);
      wait_sent(5000);
    end
    redirect_permille = 0;
    restart_percent = 0;
    drain(5000);
    check_quiescent();
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int c = 0; c < 2; c++) begin
      dec_valid[c] = 3'b000;
      dec_uop[c] = '0;
      dec_seq[c] = '0;
      dec_last[c] = 1'b0;
    end
    model = new(128);
    case (test_name)
      "workload": begin
        watchdog_cycles = 8000;
        test_workload();
      end
      "latency": begin
        watchdog_cycles = 8000;
        test_latency();
      end
      "blocks": begin
        watchdog_cycles = 20000;
        test_blocks();
      end
      "backpressure": begin
        watchdog_cycles = 20000;
        test_backpressure();
      end
      "restore": begin
        watchdog_cycles = 12000;
        test_restore();
      end
      "scarce": begin
        watchdog_cycles = 20000;
        test_scarce();
      end
      "redirect": begin
        watchdog_cycles = 12000;
        test_redirect();
      end
      "core_reset": begin
        watchdog_cycles = 40000;
        test_core_reset();
      end
      "apb_reset": begin
        watchdog_cycles = 25000;
        test_apb_reset();
      end
      "registers": begin
        watchdog_cycles = 40000;
        test_registers();
      end
      "mixed": begin
        watchdog_cycles = 25000;
        test_mixed();
      end
      "reset_order": begin
        watchdog_cycles = 12000;
        test_reset_order();
      end
      // the APB reset cases run here too, because the sign-off allows twelve bench runs
      "control_wait": begin
        watchdog_cycles = 15000;
        test_control_wait();
        apb_reset_cases();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

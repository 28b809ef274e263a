module block_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [7:0]   flush_seq,

  input  logic [2:0]   port_valid,
  input  logic [137:0] port_uop,
  input  logic [7:0]   port_seq,
  input  logic         port_last,

  input  logic         other_start,
  input  logic [7:0]   other_seq,
  input  logic         other_hit,
  output logic         block_start,
  output logic         seq_hit,

  input  logic [4:0]   merge_count,
  output logic [4:0]   pending_present,
  output logic [4:0]   pending_arrival,
  output logic         pending_break,
  output logic [4:0]   pending_linked,
  output logic [3:0]   pending_end,
  output logic [3:0]   pending_int,
  output logic [3:0]   pending_fp,
  output logic [3:0]   pending_branch,
  output logic [1:0]   pending_bank,
  output logic         successor_ready,

  input  logic [4:0]   read_count,
  input  logic [2:0]   read_blocks,
  input  logic [3:0]   bank_read,
  output logic [183:0] bank_data
);

  // side bits
  localparam int INT_BIT    = 0;
  localparam int FP_BIT     = 1;
  localparam int BRANCH_BIT = 2;
  localparam int END_BIT    = 3;
  localparam int LINKED_BIT = 4;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  merge_pointer;
  logic [7:0]  pending_count;
  logic [4:0]  window [5];
  logic [4:0]  window_present;
  logic [4:0]  window_arrival;
  logic [4:0]  window_linked;
  logic        block_open;
  logic [7:0]  next_seq;
  logic        successor_seen;
  logic [3:0]  descriptor_write;
  logic [3:0]  descriptor_read;
  logic [15:0] descriptor_valid;
  logic [7:0]  descriptor_prior [16];
  logic [2:0]  freed_blocks;
  logic [4:0]  side [128];

  logic [2:0]   staged_valid;
  logic [137:0] staged_uop;
  logic [4:0]   staged_side [3];
  logic [7:0]   staged_seq;
  logic         staged_last;
  logic         staged_start;
  logic         staged_follows;
  logic         staged_hit;
  logic         staged_successor;

  logic        write;
  logic [1:0]  write_count;
  logic        seq_follows;
  logic [7:0]  staged_seq_next;
  logic [4:0]  port_side [3];

  // one more than earlier, modulo 256, without a carry chain
  function automatic logic follows(input logic [7:0] later, input logic [7:0] earlier);
    logic found;
    found = (&earlier) && (later == 8'd0);
    for (int k = 0; k < 8; k++) begin
      logic match;
      match = later[k] && !earlier[k];
      for (int i = 0; i < k; i++) begin
        match = match && earlier[i] && !later[i];
      end
      for (int i = k + 1; i < 8; i++) begin
        match = match && (earlier[i] == later[i]);
      end
      found = found || match;
    end
    return found;
  endfunction

  // sequence relations of the transfer in the port registers, against the state that the staged
  // transfer leaves behind. other_seq is the other cluster's port register
  logic open_ahead;
  logic start_ahead;
  logic follows_ahead;
  logic successor_ahead;

  assign open_ahead      = write ? !staged_last : block_open;
  assign start_ahead     = (|port_valid) && !open_ahead;
  assign follows_ahead   = block_start ? follows(port_seq, staged_seq) : (port_seq == next_seq);
  assign successor_ahead = block_start ? follows(other_seq, staged_seq) : (other_seq == next_seq);

  always_comb begin
    logic [1:0] port_count;
    port_count = port_valid[2] ? 2'd3 : (port_valid[1] ? 2'd2 : {1'b0, port_valid[0]});
    for (int i = 0; i < 3; i++) begin
      port_side[i][INT_BIT]    = port_uop[46*i] && !port_uop[46*i+1];
      port_side[i][FP_BIT]     = port_uop[46*i] && port_uop[46*i+1];
      port_side[i][BRANCH_BIT] = port_uop[46*i+21];
      port_side[i][END_BIT]    = port_last && (2'(i + 1) == port_count);
      port_side[i][LINKED_BIT] = (i != 0) || open_ahead || follows_ahead;
    end
  end

  // descriptors keep the number one below their own sequence number, so the other queue's probe
  // needs no adder
  always_comb begin
    seq_hit = block_start && follows(staged_seq, other_seq);
    for (int d = 0; d < 16; d++) begin
      seq_hit = seq_hit || (descriptor_valid[d] && (descriptor_prior[d] == other_seq));
    end
  end

  // staged transfer
  logic staged_clk;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      staged_valid <= 3'b000;
      staged_start <= 1'b0;
    end else begin
      staged_valid <= port_valid;
      staged_start <= start_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      staged_hit <= 1'b0;
    end else begin
      staged_hit <= start_ahead && other_hit;
    end
  end

  always_ff @(posedge clk) begin
    staged_successor <= start_ahead ? follows(other_seq, port_seq) : successor_ahead;
  end

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (|port_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_uop     <= port_uop;
    staged_seq     <= port_seq;
    staged_last    <= port_last;
    for (int i = 0; i < 3; i++) begin
      staged_side[i] <= port_side[i];
    end
    staged_follows <= follows_ahead;
  end

  assign write       = |staged_valid;
  assign write_count = staged_valid[2] ? 2'd3 : (staged_valid[1] ? 2'd2 : {1'b0, staged_valid[0]});
  assign block_start = staged_start;
  assign seq_follows = staged_follows;

  // successor of the newest block. the flags are sorted by the staged block start a cycle ahead,
  // so that no select sits at the head of the merge
  assign successor_ready = staged_hit || successor_seen || (other_start && staged_successor);

  assign staged_seq_next = staged_seq + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open     <= 1'b0;
      next_seq       <= 8'd0;
      successor_seen <= 1'b0;
    end else if (flush) begin
      block_open     <= 1'b0;
      next_seq       <= flush_seq;
      successor_seen <= 1'b0;
    end else begin
      if (write) begin
        block_open <= !staged_last;
      end
      if (block_start) begin
        next_seq <= staged_seq_next;
      end
      successor_seen <= successor_ready && !start_ahead;
    end
  end

  // block descriptors
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      descriptor_write <= 4'd0;
      descriptor_read  <= 4'd0;
      descriptor_valid <= 16'd0;
      freed_blocks     <= 3'd0;
    end else begin
      freed_blocks    <= read_blocks;
      descriptor_read <= descriptor_read + {1'b0, freed_blocks};
      if (block_start) begin
        descriptor_write <= descriptor_write + 4'd1;
      end
      for (int d = 0; d < 16; d++) begin
        if (block_start && (descriptor_write == 4'(d))) begin
          descriptor_valid[d] <= 1'b1;
        end else if (4'(d - descriptor_read) < {1'b0, freed_blocks}) begin
          descriptor_valid[d] <= 1'b0;
        end
      end
    end
  end

  for (genvar d = 0; d < 16; d++) begin : g_descriptor
    logic       descriptor_clk;
    logic [7:0] prior;

    clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (block_start && (descriptor_write == 4'(d))),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      prior <= staged_seq - 8'd1;
    end

    assign descriptor_prior[d] = prior;
  end

  // bank writes and side entries
  logic [3:0]  bank_write;
  logic [4:0]  bank_write_row [4];
  logic [1:0]  bank_write_slot [4];
  logic [4:0]  bank_side [4];
  logic [45:0] bank_uop [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_slot[b] = 2'(b - write_pointer[1:0]);
      bank_write[b]      = write && (bank_write_slot[b] < write_count);
      bank_write_row[b]  = 5'((write_pointer + 7'(bank_write_slot[b])) >> 2);
      case (bank_write_slot[b])
        2'd1:    bank_side[b] = staged_side[1];
        2'd2:    bank_side[b] = staged_side[2];
        default: bank_side[b] = staged_side[0];
      endcase
      case (bank_write_slot[b])
        2'd1:    bank_uop[b] = staged_uop[91:46];
        2'd2:    bank_uop[b] = staged_uop[137:92];
        default: bank_uop[b] = staged_uop[45:0];
      endcase
    end
  end

  for (genvar e = 0; e < 128; e++) begin : g_side
    logic       side_clk;
    logic [4:0] bits;

    clock_gate u_side_gate (
      .clk         (clk),
      .enable      (bank_write[e%4] && (bank_write_row[e%4] == 5'(e / 4))),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      bits <= bank_side[e%4];
    end

    assign side[e] = bits;
  end

  // bank reads
  logic [4:0] bank_read_row [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_row[b] = read_pointer[6:2] + 5'(b < read_pointer[1:0]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_1r1w_32x46 u_bank (
      .clk           (clk),
      .read_address  (bank_read_row[b]),
      .read_enable   (bank_read[b]),
      .read_data     (bank_data[46*b +: 46]),
      .write_address (bank_write_row[b]),
      .write_enable  (bank_write[b]),
      .write_data    (bank_uop[b])
    );
  end

  // the window holds the first five entries after the merge pointer, the staged transfer included.
  // four of them can merge in a cycle, and the fifth only tells whether the fourth ends a run
  logic [4:0] stream [9];
  logic [8:0] stream_present;
  logic [8:0] stream_arrival;
  logic [6:0] refill_base;
  logic [4:0] refill_row [4][2];
  logic [4:0] refill_row_next [4][2];
  logic [4:0] refill_near [4][2];
  logic [4:0] refill_read [8];
  logic [4:0] refill_ahead [8];
  logic [4:0] refill_shift;
  logic [4:0] refill [4];

  assign refill_base = merge_pointer + 7'd5;

  // entries five to twelve after the merge pointer are read a cycle ahead, so that the refill
  // behind the merge is only a shift by the last merge count. an entry written in the same cycle is
  // taken from the staged transfer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      refill_near[b][0] = side[{refill_row[b][0], 2'(b)}];
      refill_near[b][1] = side[{refill_row[b][1], 2'(b)}];
    end
    for (int k = 0; k < 8; k++) begin
      logic [6:0] offset;
      offset = refill_base + 7'(k) - write_pointer;
      if (write && (offset < 7'(write_count))) begin
        refill_read[k] = (offset[1:0] == 2'd0) ? staged_side[0] : ((offset[1:0] == 2'd1) ? staged_side[1] : staged_side[2]);
      end else begin
        refill_read[k] = refill_near[2'(refill_base[1:0] + 2'(k))][k/4];
      end
    end
  end

  // rows of the two entries of each bank in that span, kept in flops beside the merge pointer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic step;
      step = 1'b0;
      for (int a = 1; a < 5; a++) begin
        step = step || (merge_count[a] && (3'(2'(b - refill_base[1:0])) < 3'(a)));
      end
      refill_row_next[b][0] = step ? refill_row[b][1] : refill_row[b][0];
      refill_row_next[b][1] = step ? refill_row[b][1] + 5'd1 : refill_row[b][1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      for (int b = 0; b < 4; b++) begin
        refill_row[b][0] <= (b == 0) ? 5'd2 : 5'd1;
        refill_row[b][1] <= (b == 0) ? 5'd3 : 5'd2;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        refill_row[b][0] <= refill_row_next[b][0];
        refill_row[b][1] <= refill_row_next[b][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    refill_shift <= merge_count;
    for (int k = 0; k < 8; k++) begin
      refill_ahead[k] <= refill_read[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      refill[k] = 5'd0;
      for (int a = 0; a < 5; a++) begin
        refill[k] = refill[k] | ({5{refill_shift[a]}} & refill_ahead[k+a]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      stream[j]         = window[j];
      stream_present[j] = window_present[j];
      stream_arrival[j] = window_arrival[j];
    end
    for (int j = 5; j < 9; j++) begin
      logic queued;
      queued            = pending_count > 8'(j);
      stream[j]         = {5{queued}} & refill[j-5];
      stream_present[j] = queued;
      stream_arrival[j] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        logic arriving;
        arriving          = (pending_count == 8'(j - i)) && staged_valid[i];
        stream[j]         = stream[j] | ({5{arriving}} & staged_side[i]);
        stream_present[j] = stream_present[j] || arriving;
      end
    end
  end

  // an arriving entry is shown as linked, and the break ahead of an arriving block is given on
  // pending_break
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      pending_present[j] = stream_present[j];
      pending_arrival[j] = stream_arrival[j];
      pending_linked[j]  = window_linked[j];
    end
    for (int j = 0; j < 4; j++) begin
      pending_end[j]    = stream[j][END_BIT];
      pending_int[j]    = stream[j][INT_BIT];
      pending_fp[j]     = stream[j][FP_BIT];
      pending_branch[j] = stream[j][BRANCH_BIT];
    end
  end

  assign pending_break = block_start && !seq_follows;
  assign pending_bank  = merge_pointer[1:0];

  // pointers and window after the merge
  logic [7:0] pending_total;
  logic [7:0] pending_next;
  logic [6:0] merge_next;
  logic [6:0] read_next;
  logic [4:0] window_fill [5];
  logic [4:0] present_next;
  logic [4:0] arrival_next;
  logic [4:0] linked_next;

  assign pending_total = pending_count + {6'd0, write ? write_count : 2'd0};

  always_comb begin
    pending_next = 8'd0;
    merge_next   = 7'd0;
    read_next    = 7'd0;
    for (int a = 0; a < 5; a++) begin
      logic [7:0] left;
      left         = pending_total - 8'(a);
      pending_next = pending_next | ({8{merge_count[a]}} & left);
      merge_next   = merge_next | ({7{merge_count[a]}} & (merge_pointer + 7'(a)));
    end
    for (int k = 0; k < 5; k++) begin
      read_next = read_next | ({7{read_count[k]}} & (read_pointer + 7'(k)));
    end
  end

  // next window, with the transfer in the port registers placed behind the entries left over. only
  // the merge count is late here
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      window_fill[j]  = 5'd0;
      present_next[j] = 1'b0;
      arrival_next[j] = 1'b0;
      linked_next[j]  = 1'b0;
      for (int a = 0; a < 5; a++) begin
        logic       left_over;
        logic       landed;
        logic [4:0] entry;
        left_over = pending_total > 8'(j + a);
        landed    = 1'b0;
        entry     = {5{left_over}} & stream[j+a];
        for (int i = 0; i < 3; i++) begin
          if (i <= j) begin
            logic lands;
            lands  = (pending_total == 8'(j - i + a)) && port_valid[i];
            entry  = entry | ({5{lands}} & port_side[i]);
            landed = landed || lands;
          end
        end
        window_fill[j]  = window_fill[j] | ({5{merge_count[a]}} & entry);
        present_next[j] = present_next[j] || (merge_count[a] && (left_over || landed));
        arrival_next[j] = arrival_next[j] || (merge_count[a] && landed);
        linked_next[j]  = linked_next[j] || (merge_count[a] && ((left_over && stream[j+a][LINKED_BIT]) || landed));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      merge_pointer <= 7'd0;
      pending_count <= 8'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'(write_count);
      end
      read_pointer  <= read_next;
      merge_pointer <= merge_next;
      pending_count <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      window_present <= 5'd0;
      window_arrival <= 5'd0;
      window_linked  <= 5'd0;
    end else begin
      window_present <= present_next;
      window_arrival <= arrival_next;
      window_linked  <= linked_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      window[j] <= window_fill[j];
    end
  end

endmodule

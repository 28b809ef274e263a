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
  logic [5:0]  window_count;
  logic [4:0]  window [5];
  logic        block_open;
  logic [7:0]  next_seq;
  logic        successor_seen;
  logic [3:0]  descriptor_write;
  logic [3:0]  descriptor_read;
  logic [15:0] descriptor_valid;
  logic [7:0]  descriptor_prior [16];
  logic [2:0]  freed_blocks;
  logic [4:0]  side [128];

  logic        write;
  logic [1:0]  write_count;
  logic        seq_follows;
  logic [7:0]  port_seq_next;
  logic [4:0]  incoming [3];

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

  // transfer in the port registers
  assign write       = (|port_valid) && !flush;
  assign write_count = port_valid[2] ? 2'd3 : (port_valid[1] ? 2'd2 : {1'b0, port_valid[0]});
  assign block_start = write && !block_open;
  assign seq_follows = (port_seq == next_seq);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      incoming[i][INT_BIT]    = port_uop[46*i] && !port_uop[46*i+1];
      incoming[i][FP_BIT]     = port_uop[46*i] && port_uop[46*i+1];
      incoming[i][BRANCH_BIT] = port_uop[46*i+21];
      incoming[i][END_BIT]    = port_last && (2'(i + 1) == write_count);
      incoming[i][LINKED_BIT] = (i != 0) || block_open || seq_follows;
    end
  end

  // descriptors keep the number one below their own sequence number, so the other queue's probe
  // needs no adder
  always_comb begin
    seq_hit = 1'b0;
    for (int d = 0; d < 16; d++) begin
      seq_hit = seq_hit || (descriptor_valid[d] && (descriptor_prior[d] == other_seq));
    end
  end

  // successor of the newest block
  always_comb begin
    if (block_start) begin
      successor_ready = other_hit || (other_start && follows(other_seq, port_seq));
    end else begin
      successor_ready = successor_seen || (other_start && (other_seq == next_seq));
    end
  end

  assign port_seq_next = port_seq + 8'd1;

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
        block_open <= !port_last;
      end
      if (block_start) begin
        next_seq <= port_seq_next;
      end
      successor_seen <= successor_ready;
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
      prior <= port_seq - 8'd1;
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
        2'd1:    bank_side[b] = incoming[1];
        2'd2:    bank_side[b] = incoming[2];
        default: bank_side[b] = incoming[0];
      endcase
      case (bank_write_slot[b])
        2'd1:    bank_uop[b] = port_uop[91:46];
        2'd2:    bank_uop[b] = port_uop[137:92];
        default: bank_uop[b] = port_uop[45:0];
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

  // the window holds the first five entries after the merge pointer. four of them can merge in a
  // cycle, and the fifth only tells whether the fourth ends a run
  logic [4:0] stream [9];
  logic [8:0] stream_present;
  logic [8:0] stream_arrival;
  logic [6:0] refill_base;
  logic [4:0] refill [4];

  assign refill_base = merge_pointer + 7'd5;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [4:0] row;
      row       = 5'((refill_base + 7'(2'(b - refill_base[1:0]))) >> 2);
      refill[b] = side[{row, 2'(b)}];
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      stream[j]         = 5'd0;
      stream_present[j] = 1'b0;
      stream_arrival[j] = 1'b0;
      for (int k = 0; k < 6; k++) begin
        if (k > j) begin
          stream[j]         = stream[j] | ({5{window_count[k]}} & window[j]);
          stream_present[j] = stream_present[j] || window_count[k];
        end else if (j - k < 3) begin
          stream[j]         = stream[j] | ({5{window_count[k] && port_valid[(j-k)%3]}} & incoming[(j-k)%3]);
          stream_arrival[j] = stream_arrival[j] || (window_count[k] && port_valid[(j-k)%3]);
        end
      end
      stream_present[j] = stream_present[j] || stream_arrival[j];
    end
    for (int j = 5; j < 9; j++) begin
      logic queued;
      queued            = pending_count > 8'(j);
      stream[j]         = {5{queued}} & refill[2'(refill_base[1:0] + 2'(j - 5))];
      stream_present[j] = queued;
      stream_arrival[j] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        logic arriving;
        arriving          = (pending_count == 8'(j - i)) && port_valid[i];
        stream[j]         = stream[j] | ({5{arriving}} & incoming[i]);
        stream_present[j] = stream_present[j] || arriving;
      end
    end
  end

  // an arriving entry is shown as linked, and the break ahead of an arriving block comes late on
  // pending_break
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic window_linked;
      window_linked = 1'b0;
      for (int k = j + 1; k < 6; k++) begin
        window_linked = window_linked || (window_count[k] && window[j][LINKED_BIT]);
      end
      pending_present[j] = stream_present[j];
      pending_arrival[j] = stream_arrival[j];
      pending_linked[j]  = window_linked || stream_arrival[j];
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
  logic [5:0] window_next;
  logic [6:0] merge_next;
  logic [6:0] read_next;
  logic [4:0] window_fill [5];

  assign pending_total = pending_count + {6'd0, write ? write_count : 2'd0};

  always_comb begin
    pending_next = 8'd0;
    window_next  = 6'd0;
    merge_next   = 7'd0;
    read_next    = 7'd0;
    for (int a = 0; a < 5; a++) begin
      logic [7:0] left;
      left         = pending_total - 8'(a);
      pending_next = pending_next | ({8{merge_count[a]}} & left);
      merge_next   = merge_next | ({7{merge_count[a]}} & (merge_pointer + 7'(a)));
      for (int k = 0; k < 6; k++) begin
        window_next[k] = window_next[k] || (merge_count[a] && ((k == 5) ? (left >= 8'd5) : (left == 8'(k))));
      end
    end
    for (int k = 0; k < 5; k++) begin
      read_next = read_next | ({7{read_count[k]}} & (read_pointer + 7'(k)));
    end
    for (int j = 0; j < 5; j++) begin
      window_fill[j] = 5'd0;
      for (int a = 0; a < 5; a++) begin
        window_fill[j] = window_fill[j] | ({5{merge_count[a]}} & stream[j+a]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      merge_pointer <= 7'd0;
      pending_count <= 8'd0;
      window_count  <= 6'b000001;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'(write_count);
      end
      read_pointer  <= read_next;
      merge_pointer <= merge_next;
      pending_count <= pending_next;
      window_count  <= window_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      window[j] <= window_fill[j];
    end
  end

endmodule

module free_list #(
  parameter int FREE_TAGS = 128,
  parameter bit FP_CLASS  = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [5:0]  retire_valid,
  input  logic [5:0]  retire_fp,
  input  logic [47:0] retire_tag,

  input  logic [6:0]  pop_select,
  input  logic        head_load,
  input  logic [7:0]  head_load_position,
  input  logic        count_load,

  output logic [47:0] head_tags,
  output logic [7:0]  head_position,
  output logic [2:0]  return_count,
  output logic [7:0]  free_total,
  output logic [7:0]  status_free
);

  // a position is {row, bank}, and the spare row keeps the tail behind every recorded head
  localparam int POSITIONS = FREE_TAGS + 8;
  localparam int ROWS      = POSITIONS / 8;

  // retire port, lanes of this class
  logic [5:0] lane_select;
  logic [5:0] lane_valid;
  logic       lane_clock;
  logic [7:0] lane_tag [6];

  assign lane_select = retire_valid & (FP_CLASS ? retire_fp : ~retire_fp);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end
    else begin
      lane_valid <= lane_select;
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (|lane_select),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    for (int k = 0; k < 6; k++) begin
      lane_tag[k] <= retire_tag[8*k +: 8];
    end
  end

  // pointers; the head row is kept one-hot for the reads
  logic [ROWS-1:0] head_row;
  logic [2:0]      head_offset;
  logic [4:0]      tail_row;
  logic [2:0]      tail_offset;
  logic [7:0]      count;
  logic [7:0]      window [6];
  logic            pushed;

  // compaction: valid lanes in lane order from the tail
  logic [2:0] lane_bank [6];
  logic [2:0] push_count;

  always_comb begin
    push_count = '0;
    for (int k = 0; k < 6; k++) begin
      lane_bank[k] = tail_offset + push_count;
      push_count   = push_count + 3'(lane_valid[k]);
    end
  end

  // tail advance
  logic [3:0] tail_sum;
  logic [4:0] tail_row_next;

  assign tail_sum      = {1'b0, tail_offset} + {1'b0, push_count};
  assign tail_row_next = !tail_sum[3] ? tail_row : (tail_row == 5'(ROWS - 1)) ? 5'd0 : tail_row + 5'd1;

  // bank b takes the push at (b - tail offset) mod 8
  logic [7:0] bank_write;
  logic [7:0] bank_data [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = (3'(b) - tail_offset) < push_count;
      bank_data[b]  = '0;
      for (int k = 0; k < 6; k++) begin
        bank_data[b] = bank_data[b] | ({8{lane_valid[k] & (lane_bank[k] == 3'(b))}} & lane_tag[k]);
      end
    end
  end

  // banks below the tail offset write the row after the tail row
  logic [ROWS-1:0] tail_select;
  logic [ROWS-1:0] next_select;
  logic [ROWS-1:0] bank_row [8];

  for (genvar r = 0; r < ROWS; r++) begin : g_tail_select
    assign tail_select[r] = tail_row == 5'(r);
  end

  assign next_select = {tail_select[ROWS-2:0], tail_select[ROWS-1]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (3'(b) < tail_offset) begin
        bank_row[b] = next_select;
      end
      else begin
        bank_row[b] = tail_select;
      end
    end
  end

  // storage rows
  logic [7:0] storage [ROWS][8];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [7:0] row_write;
    logic [7:0] position_tag [8];
    logic       row_clock;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign row_write[b] = bank_write[b] & bank_row[b][r];
    end

    // the tail row takes any push, and the next row takes the pushes past the end of the tail row
    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (tail_select[r] & (|lane_valid)) | (next_select[r] & tail_sum[3])),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int b = 0; b < 8; b++) begin
        if (reset) begin
          position_tag[b] <= (8*r + b < FREE_TAGS) ? 8'(32 + 8*r + b) : 8'd0;
        end
        else if (row_write[b]) begin
          position_tag[b] <= bank_data[b];
        end
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_storage
      assign storage[r][b] = position_tag[b];
    end
  end

  // the twelve tags from the head are read from registered state alone, so the pop count
  // only selects among them at the end of the cycle
  logic [ROWS-1:0] read_row [3];
  logic [7:0]      row_read [3][8];
  logic [7:0]      ahead [12];
  logic [7:0]      window_next [6];

  assign read_row[0] = head_row;
  assign read_row[1] = {head_row[ROWS-2:0], head_row[ROWS-1]};
  assign read_row[2] = {head_row[ROWS-3:0], head_row[ROWS-1:ROWS-2]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 8; b++) begin
        row_read[k][b] = '0;
        for (int r = 0; r < ROWS; r++) begin
          row_read[k][b] = row_read[k][b] | ({8{read_row[k][r]}} & storage[r][b]);
        end
      end
    end
    for (int m = 0; m < 12; m++) begin
      ahead[m] = '0;
      for (int o = 0; o < 8; o++) begin
        ahead[m] = ahead[m] | ({8{head_offset == 3'(o)}} & row_read[(o + m) / 8][(o + m) % 8]);
      end
    end
    for (int i = 0; i < 6; i++) begin
      window_next[i] = '0;
      for (int n = 0; n <= 6; n++) begin
        window_next[i] = window_next[i] | ({8{pop_select[n]}} & ahead[n + i]);
      end
    end
  end

  // head advance by the pops, or load from the checkpoint record on a flush
  logic [2:0]      pop_count;
  logic [3:0]      head_sum;
  logic [ROWS-1:0] load_row;
  logic [ROWS-1:0] head_row_next;
  logic [2:0]      head_offset_next;
  logic [4:0]      head_row_number;

  assign pop_count = {pop_select[4] | pop_select[5] | pop_select[6],
                      pop_select[2] | pop_select[3] | pop_select[6],
                      pop_select[1] | pop_select[3] | pop_select[5]};
  assign head_sum  = {1'b0, head_offset} + {1'b0, pop_count};

  for (genvar r = 0; r < ROWS; r++) begin : g_load_row
    assign load_row[r] = head_load_position[7:3] == 5'(r);
  end

  always_comb begin
    head_row_number = '0;
    for (int r = 0; r < ROWS; r++) begin
      head_row_number = head_row_number | ({5{head_row[r]}} & 5'(r));
    end
  end

  assign head_row_next    = head_load ? load_row : (head_sum[3] ? read_row[1] : head_row);
  assign head_offset_next = head_load ? head_load_position[2:0] : head_sum[2:0];

  // count, taken from the pointers in the cycle after a head load
  logic [8:0] distance;
  logic [7:0] count_base;
  logic [7:0] count_next;

  assign distance   = {1'b0, tail_row, tail_offset} - {1'b0, head_position};
  assign count_base = count_load ? (distance[8] ? 8'(distance + 9'(POSITIONS)) : distance[7:0]) : count;
  assign count_next = count_base + 8'(push_count) - 8'(pop_count);

  // a push can land inside the window, so it refreshes the window in the next cycle
  logic control_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      pushed <= 1'b0;
    end
    else begin
      pushed <= |lane_valid;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | head_load | count_load | ~pop_select[0] | (|lane_valid) | pushed),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      head_row    <= ROWS'(1);
      head_offset <= '0;
      tail_row    <= 5'(FREE_TAGS / 8);
      tail_offset <= '0;
      count       <= 8'(FREE_TAGS);
      for (int i = 0; i < 6; i++) begin
        window[i] <= 8'(32 + i);
      end
    end
    else begin
      head_row    <= head_row_next;
      head_offset <= head_offset_next;
      tail_row    <= tail_row_next;
      tail_offset <= tail_sum[2:0];
      count       <= count_next;
      for (int i = 0; i < 6; i++) begin
        window[i] <= window_next[i];
      end
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_head_tags
    assign head_tags[8*i +: 8] = window[i];
  end

  assign head_position = {head_row_number, head_offset};
  assign return_count  = push_count;
  assign free_total    = count + 8'(push_count);
  assign status_free   = count;

endmodule

module map_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,

  input  logic [275:0] m_uop,
  output logic [47:0]  src1_map_tag,
  output logic [47:0]  src2_map_tag,
  output logic [47:0]  old_map_tag,

  input  logic         map_write,
  input  logic [5:0]   map_write_slot,
  input  logic [35:0]  map_write_index,
  input  logic [47:0]  map_write_tag,

  input  logic         restore_load,
  input  logic [255:0] restore_int_row,
  input  logic [255:0] restore_fp_row,
  output logic [255:0] map_int_row,
  output logic [255:0] map_fp_row
);

  logic [7:0] entry [64];

  // checkpoint rows, integer then FP
  for (genvar e = 0; e < 32; e++) begin : g_row
    assign map_int_row[8*e +: 8] = entry[e];
    assign map_fp_row[8*e +: 8]  = entry[32+e];
  end

  // read indices, {class, index}
  logic [5:0] src1_index [6];
  logic [5:0] src2_index [6];
  logic [5:0] old_index  [6];

  for (genvar k = 0; k < 6; k++) begin : g_index
    assign src1_index[k] = {m_uop[46*k+8], m_uop[46*k+9 +: 5]};
    assign src2_index[k] = {m_uop[46*k+15], m_uop[46*k+16 +: 5]};
    assign old_index[k]  = {m_uop[46*k+1], m_uop[46*k+2 +: 5]};
  end

  // read ports
  logic [7:0] src1_read [6];
  logic [7:0] src2_read [6];
  logic [7:0] old_read  [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      src1_read[k] = '0;
      src2_read[k] = '0;
      old_read[k]  = '0;
      for (int e = 0; e < 64; e++) begin
        src1_read[k] = src1_read[k] | ({8{src1_index[k] == 6'(e)}} & entry[e]);
        src2_read[k] = src2_read[k] | ({8{src2_index[k] == 6'(e)}} & entry[e]);
        old_read[k]  = old_read[k] | ({8{old_index[k] == 6'(e)}} & entry[e]);
      end
    end
  end

  // read registers at the end of m
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    for (int k = 0; k < 6; k++) begin
      src1_map_tag[8*k +: 8] <= src1_read[k];
      src2_map_tag[8*k +: 8] <= src2_read[k];
      old_map_tag[8*k +: 8]  <= old_read[k];
    end
  end

  // entries
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic [5:0] hit;
    logic [7:0] write_data;
    logic [7:0] restore_tag;
    logic [7:0] tag;
    logic       entry_clock;

    // older slots that write the same register are left out of map_write_slot, so hits are
    // exclusive. the strobe only opens the gate, which keeps it off the data path
    always_comb begin
      write_data = '0;
      for (int k = 0; k < 6; k++) begin
        hit[k]     = map_write_slot[k] & (map_write_index[6*k +: 6] == 6'(e));
        write_data = write_data | ({8{hit[k]}} & map_write_tag[8*k +: 8]);
      end
    end

    if (e < 32) begin : g_int
      assign restore_tag = restore_int_row[8*e +: 8];
    end
    else begin : g_fp
      assign restore_tag = restore_fp_row[8*(e-32) +: 8];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | restore_load | (map_write & (|hit))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        tag <= 8'(e % 32);
      end
      else if (restore_load) begin
        tag <= restore_tag;
      end
      else begin
        tag <= write_data;
      end
    end

    assign entry[e] = tag;
  end

endmodule

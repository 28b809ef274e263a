module slot_align (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         stall,

  input  logic [5:0]   slot_valid,
  input  logic [17:0]  slot_bank,
  input  logic [183:0] bank0_data,
  input  logic [183:0] bank1_data,

  output logic         m_valid,
  output logic [5:0]   m_slot_valid,
  output logic [275:0] m_uop
);

  logic         read_clk;
  logic         m_clk;
  logic [5:0]   read_valid;
  logic [17:0]  read_bank;
  logic [367:0] bank_data;
  logic [275:0] aligned;

  // r and m registers
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!stall || flush || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_m_gate (
    .clk         (clk),
    .enable      (!stall || flush || reset),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset || flush) begin
      read_valid <= 6'd0;
    end else begin
      read_valid <= slot_valid;
    end
    read_bank <= slot_bank;
  end

  // alignment
  assign bank_data = {bank1_data, bank0_data};

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      aligned[46*p +: 46] = 46'd0;
      for (int b = 0; b < 8; b++) begin
        if (read_valid[p] && !(reset || flush) && (read_bank[3*p +: 3] == 3'(b))) begin
          aligned[46*p +: 46] = aligned[46*p +: 46] | bank_data[46*b +: 46];
        end
      end
    end
  end

  always_ff @(posedge m_clk) begin
    if (reset || flush) begin
      m_slot_valid <= 6'd0;
    end else begin
      m_slot_valid <= read_valid;
    end
    m_uop <= aligned;
  end

  assign m_valid = m_slot_valid[0];

endmodule

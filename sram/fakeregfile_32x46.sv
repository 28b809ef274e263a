module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [0:31];

  // write port, bit mask honoured
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // registered read port, output holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // this model returns the old data for a row read on the edge that writes it, so such a read is
  // flagged. both clocks are on clk. the first edge still sees the power-up state, and unknown
  // enables and addresses before reset are left to the four-state reset simulation
  logic started = 1'b0;

  always @(posedge rclk) begin
    if (started && !$isunknown({ren_in, wen_in, raddr_in, waddr_in})) begin
      assert (!(ren_in && wen_in && raddr_in == waddr_in))
        else $error("fakeregfile_32x46: row %0d read and written on one edge", raddr_in);
    end
    started <= 1'b1;
  end

endmodule

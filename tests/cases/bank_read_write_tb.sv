`timescale 1ns/1ps

module bank_read_write_tb;

  logic        clk = 1'b0;
  logic [45:0] rdata_out;
  logic [4:0]  raddr_in = '0;
  logic        ren_in = 1'b0;
  logic [45:0] wdata_in = '0;
  logic [4:0]  waddr_in = '0;
  logic        wen_in = 1'b0;

  fakeregfile_32x46 u_bank (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .wdata_in  (wdata_in),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  always #0.5555 clk = ~clk;

  task automatic edge_with(input logic read, input int read_row, input logic write, input int write_row,
                           input logic [45:0] data);
    @(negedge clk);
    ren_in = read;
    raddr_in = 5'(read_row);
    wen_in = write;
    waddr_in = 5'(write_row);
    wdata_in = data;
  endtask

  initial begin
    // row 5 written, then read one edge later while row 6 is written
    edge_with(1'b0, 0, 1'b1, 5, 46'h1234);
    edge_with(1'b1, 5, 1'b1, 6, 46'h5678);
    edge_with(1'b0, 0, 1'b0, 0, 46'h0);
    @(negedge clk);
    if (rdata_out != 46'h1234) begin
      $display("bank_read_write: row 5 read %h, expected 1234", rdata_out);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bank_read_write: reads and writes of different rows passed");

    // row 6 read and written on one edge, which the model must flag
    edge_with(1'b1, 6, 1'b1, 6, 46'h9abc);
    edge_with(1'b0, 0, 1'b0, 0, 46'h0);
    @(negedge clk);
    $display("bank_read_write: a read and a write of row 6 on one edge were not flagged");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

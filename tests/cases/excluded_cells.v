module excluded_cells (
  input  clk,
  input  a,
  input  b,
  input  c,
  input  d,
  output y
);

  wire nand_out;
  wire buffered;

  NAND4xp25_ASAP7_75t_L u_nand (.A(a), .B(b), .C(c), .D(d), .Y(nand_out));
  BUFx2_ASAP7_75t_SL u_buffer (.A(nand_out), .Y(buffered));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(buffered), .QN(y));

endmodule

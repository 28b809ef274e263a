module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_q_n;
  logic second_q_n;

  // each stage inverts, so the second stage's QN has the polarity of data_in
  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_q_n)
  );

  DFFHQNx1_ASAP7_75t_L u_second (
    .CLK (clk),
    .D   (first_q_n),
    .QN  (second_q_n)
  );

  assign data_out = second_q_n;

endmodule

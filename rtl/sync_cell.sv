module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage_n;
  logic second_stage_n;

  // each stage inverts, so two stages restore the polarity of data_in
  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_stage_n)
  );

  DFFHQNx1_ASAP7_75t_L u_second (
    .CLK (clk),
    .D   (first_stage_n),
    .QN  (second_stage_n)
  );

  assign data_out = ~second_stage_n;

endmodule

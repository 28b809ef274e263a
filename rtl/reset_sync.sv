module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset
);

  logic first_q_n;
  logic second_q_n;

  // set asynchronously by reset_in_n, released on the second clock edge
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (first_q_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_q_n),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (second_q_n)
  );

  // scan controls the reset straight from the pin
  assign reset = test_mode ? ~reset_in_n : second_q_n;

endmodule

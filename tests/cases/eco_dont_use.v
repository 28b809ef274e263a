module eco_dont_use (a, b, y);
  input a;
  input b;
  output [15:0] y;
  wire fanout;

  NAND2x1_ASAP7_75t_L driver (.A(a), .B(b), .Y(fanout));
  INVx3_ASAP7_75t_L load_0 (.A(fanout), .Y(y[0]));
  INVx3_ASAP7_75t_L load_1 (.A(fanout), .Y(y[1]));
  INVx3_ASAP7_75t_L load_2 (.A(fanout), .Y(y[2]));
  INVx3_ASAP7_75t_L load_3 (.A(fanout), .Y(y[3]));
  INVx3_ASAP7_75t_L load_4 (.A(fanout), .Y(y[4]));
  INVx3_ASAP7_75t_L load_5 (.A(fanout), .Y(y[5]));
  INVx3_ASAP7_75t_L load_6 (.A(fanout), .Y(y[6]));
  INVx3_ASAP7_75t_L load_7 (.A(fanout), .Y(y[7]));
  INVx3_ASAP7_75t_L load_8 (.A(fanout), .Y(y[8]));
  INVx3_ASAP7_75t_L load_9 (.A(fanout), .Y(y[9]));
  INVx3_ASAP7_75t_L load_10 (.A(fanout), .Y(y[10]));
  INVx3_ASAP7_75t_L load_11 (.A(fanout), .Y(y[11]));
  INVx3_ASAP7_75t_L load_12 (.A(fanout), .Y(y[12]));
  INVx3_ASAP7_75t_L load_13 (.A(fanout), .Y(y[13]));
  INVx3_ASAP7_75t_L load_14 (.A(fanout), .Y(y[14]));
  INVx3_ASAP7_75t_L load_15 (.A(fanout), .Y(y[15]));
endmodule

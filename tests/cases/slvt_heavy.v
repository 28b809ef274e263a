module slvt_heavy (input a, input b, output y, output z);
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_one (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_two (.A(n1), .Y(y));
  INVx1_ASAP7_75t_L u_three (.A(n1), .Y(z));
endmodule

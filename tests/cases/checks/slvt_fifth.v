module ufd_slvt_fifth (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp5_ASAP7_75t_SL u_1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_R u_3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_5 (.A(n4), .Y(y));
endmodule

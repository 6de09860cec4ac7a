module ufd_slvt_truncated (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_R u_1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_2 (.A(n1),

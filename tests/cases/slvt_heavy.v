module slvt_heavy (input a, b, output y, z);
  wire n;
  NAND2xp5_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_SL u_second (.A(n), .Y(y));
  BUFx2_ASAP7_75t_R u_third (.A(n), .Y(z));
endmodule

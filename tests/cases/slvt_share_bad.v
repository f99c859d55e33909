module harare_lpm (a, b, y);
  input a;
  input b;
  output y;
  wire n0;
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n0));
  INVx1_ASAP7_75t_SL u_1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R u_2 (.A(n1), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

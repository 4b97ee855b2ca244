// SLVT share check input: three of four cells are SLVT, so the check must fail
module over_limit (input a, input b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(b), .Y(n2));
  NAND2xp33_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap1 ();
endmodule

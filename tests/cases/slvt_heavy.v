// Bad case for scripts/slvt_share.py: two of the three standard cells are SLVT
module qae(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule

// Bad case for scripts/cell_count.py: one bank SRAM of the four is missing
module qae(clk, a, y);
  input clk;
  input a;
  output y;
  wire q;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(a), .QN(q));
  INVx1_ASAP7_75t_L u_inv (.A(q), .Y(y));
  fakeregfile_128x64 u_head ();
  fakeregfile_128x64 u_tail ();
  fakeregfile_128x64 u_seq01 ();
  fakeregfile_128x64 u_seq23 ();
  fakeram7_64x28 u_tag0 ();
  fakeram7_64x28 u_tag1 ();
  fakeram7_64x28 u_tag2 ();
  fakeram7_64x28 u_tag3 ();
  fakeram_256x128 u_bank0 ();
  fakeram_256x128 u_bank1 ();
  fakeram_256x128 u_bank2 ();
  fakeram7_256x34 u_waiter ();
  fakeregfile_64x64 u_dat0 ();
  fakeregfile_64x64 u_dat1 ();
  fakeregfile_64x64 u_dat2 ();
  fakeregfile_64x64 u_dat3 ();
  fakeregfile_64x64 u_dat4 ();
  fakeregfile_64x64 u_dat5 ();
  fakeregfile_64x64 u_dat6 ();
  fakeregfile_64x64 u_dat7 ();
endmodule

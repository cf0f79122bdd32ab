// ----------------------------------------------------------------------------
// slvt_heavy.v  Netlist with three SLVT cells in seven
// ----------------------------------------------------------------------------
module scanner_lane(core_clk, feed_valid, feed_credit);
  input  core_clk;
  input  feed_valid;
  output feed_credit;

  wire [5:0] stage;

  INVx1_ASAP7_75t_SL     first  (.A(feed_valid), .Y(stage[0]));
  INVx1_ASAP7_75t_SL     second (.A(stage[0]), .Y(stage[1]));
  BUFx2_ASAP7_75t_SL     third  (.A(stage[1]), .Y(stage[2]));
  BUFx2_ASAP7_75t_L      fourth (.A(stage[2]), .Y(stage[3]));
  BUFx2_ASAP7_75t_R      fifth  (.A(stage[3]), .Y(stage[4]));
  DFFHQNx1_ASAP7_75t_R   held   (.QN(stage[5]), .D(stage[4]), .CLK(core_clk));
  INVx1_ASAP7_75t_R      out    (.A(stage[5]), .Y(feed_credit));
  TAPCELL_ASAP7_75t_R    tap_0 ();
  FILLERxp5_ASAP7_75t_SL fill_0 ();
  fakeram_256x64         ram ();
endmodule

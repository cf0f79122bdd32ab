// ----------------------------------------------------------------------------
// xprop_unreset_lane.v  Lane netlist with an unreset credit flop
// ----------------------------------------------------------------------------
module scanner_lane(core_clk, core_rst_n, feed_valid, feed_credit, chunk_active);
  input  core_clk;
  input  core_rst_n;
  input  feed_valid;
  output feed_credit;
  output chunk_active;

  wire active_next;
  wire active_bar;
  wire credit_bar;

  // chunk_active, reset
  AND2x2_ASAP7_75t_R   active_gate (.A(core_rst_n), .B(feed_valid), .Y(active_next));
  DFFHQNx1_ASAP7_75t_L active_reg  (.QN(active_bar), .D(active_next), .CLK(core_clk));
  INVx1_ASAP7_75t_SL   active_out  (.A(active_bar), .Y(chunk_active));

  // feed_credit, toggle without reset
  DFFHQNx1_ASAP7_75t_R credit_reg  (.QN(credit_bar), .D(credit_bar), .CLK(core_clk));
  BUFx2_ASAP7_75t_R    credit_out  (.A(credit_bar), .Y(feed_credit));
endmodule

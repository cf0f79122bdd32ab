// ----------------------------------------------------------------------------
// flat_block.v  Two-register block for the flat timing self-test
// ----------------------------------------------------------------------------
module flat_block(clk, d, q);
  input  clk;
  input  d;
  output q;

  wire clock_local;
  wire first_bar;
  wire second_bar;

  BUFx2_ASAP7_75t_R    clock_leaf (.A(clk), .Y(clock_local));
  DFFHQNx1_ASAP7_75t_R first      (.CLK(clock_local), .D(d), .QN(first_bar));
  DFFHQNx1_ASAP7_75t_R second     (.CLK(clock_local), .D(first_bar), .QN(second_bar));
  BUFx2_ASAP7_75t_R    q_buffer   (.A(second_bar), .Y(q));
endmodule

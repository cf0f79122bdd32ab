// ----------------------------------------------------------------------------
// scan_gated_off.v  Two scan chains, one behind a gate without test enable
// ----------------------------------------------------------------------------
module scan_case(core_clk, scan_en, test_mode, scan_in, scan_out);
  input        core_clk;
  input        scan_en;
  input        test_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire       low;
  wire       gated_clk;
  wire [2:0] free_bar;
  wire [2:0] gated_bar;
  wire       gated_link;

  // free chain, three flops
  SDFHx1_ASAP7_75t_R  free_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]),  .QN(free_bar[0]));
  SDFHx1_ASAP7_75t_SL free_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(free_bar[0]), .QN(free_bar[1]));
  SDFHx1_ASAP7_75t_L  free_2 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(free_bar[1]), .QN(free_bar[2]));
  BUFx2_ASAP7_75t_R   free_out (.A(free_bar[2]), .Y(scan_out[0]));

  // gated chain, its gate's SE tied low instead of test_mode
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R   gate (.CLK(core_clk), .ENA(low), .SE(low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R  gated_0 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[1]),  .QN(gated_bar[0]));
  INVx1_ASAP7_75t_R   gated_inv (.A(gated_bar[0]), .Y(gated_link));
  SDFHx1_ASAP7_75t_R  gated_1 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(gated_link),   .QN(gated_bar[1]));
  SDFHx1_ASAP7_75t_R  gated_2 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(gated_bar[1]), .QN(scan_out[1]));
endmodule

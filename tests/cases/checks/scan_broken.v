// ----------------------------------------------------------------------------
// scan_broken.v  Two scan chains, one cut between its flops
// ----------------------------------------------------------------------------
module scan_case(core_clk, scan_en, test_mode, scan_in, scan_out);
  input        core_clk;
  input        scan_en;
  input        test_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire       low;
  wire [2:0] whole_bar;
  wire [2:0] cut_bar;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // whole chain, three flops
  SDFHx1_ASAP7_75t_R whole_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]),   .QN(whole_bar[0]));
  SDFHx1_ASAP7_75t_R whole_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(whole_bar[0]), .QN(whole_bar[1]));
  SDFHx1_ASAP7_75t_R whole_2 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(whole_bar[1]), .QN(whole_bar[2]));
  BUFx2_ASAP7_75t_R  whole_out (.A(whole_bar[2]), .Y(scan_out[0]));

  // cut chain, its second flop's scan input tied low
  SDFHx1_ASAP7_75t_R cut_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(cut_bar[0]));
  SDFHx1_ASAP7_75t_R cut_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(low),        .QN(cut_bar[1]));
  SDFHx1_ASAP7_75t_R cut_2 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(cut_bar[1]),  .QN(cut_bar[2]));
  BUFx2_ASAP7_75t_R  cut_out (.A(cut_bar[2]), .Y(scan_out[1]));
endmodule

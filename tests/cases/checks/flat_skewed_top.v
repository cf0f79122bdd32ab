// ----------------------------------------------------------------------------
// flat_skewed_top.v  Two block copies, one behind a late clock branch
// ----------------------------------------------------------------------------
module flat_top(core_clk, data_in, data_out);
  input        core_clk;
  input  [1:0] data_in;
  output [1:0] data_out;

  wire       clock_root;
  wire [5:0] clock_late;
  wire [1:0] copy_q;
  wire       top_bar;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clock_root));

  // late branch, six buffers ahead of copy_1
  BUFx2_ASAP7_75t_R late_0 (.A(clock_root),    .Y(clock_late[0]));
  BUFx2_ASAP7_75t_R late_1 (.A(clock_late[0]), .Y(clock_late[1]));
  BUFx2_ASAP7_75t_R late_2 (.A(clock_late[1]), .Y(clock_late[2]));
  BUFx2_ASAP7_75t_R late_3 (.A(clock_late[2]), .Y(clock_late[3]));
  BUFx2_ASAP7_75t_R late_4 (.A(clock_late[3]), .Y(clock_late[4]));
  BUFx2_ASAP7_75t_R late_5 (.A(clock_late[4]), .Y(clock_late[5]));

  flat_block copy_0 (.clk(clock_root),    .d(data_in[0]), .q(copy_q[0]));
  flat_block copy_1 (.clk(clock_late[5]), .d(data_in[1]), .q(copy_q[1]));

  // top register on copy_0's output
  DFFHQNx1_ASAP7_75t_R top_register (.CLK(clock_root), .D(copy_q[0]), .QN(top_bar));
  BUFx2_ASAP7_75t_R    out_0        (.A(top_bar),   .Y(data_out[0]));
  BUFx2_ASAP7_75t_R    out_1        (.A(copy_q[1]), .Y(data_out[1]));
endmodule

// ----------------------------------------------------------------------------
// reset_control.sv  Reset synchronization and cross-domain reset merge
// ----------------------------------------------------------------------------
module reset_control (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic fabric_reset_n,
  output logic port_reset_n,
  output logic lane_reset_n
);

  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  logic       core_local_n;
  logic       fabric_local_n;
  logic       core_input_n;
  logic [3:0] core_hold;
  logic [3:0] fabric_hold;
  logic       core_stretched_n;
  logic       fabric_stretched_n;
  logic       fabric_stretched_q;
  logic       fabric_in_core_n;
  logic       core_in_fabric_n;
  logic       core_merged_n;
  logic       fabric_merged_n;
  logic       port_closed_n;
  logic       lane_copy_n;

  // ==========================================================================
  // Own-domain synchronizers
  // ==========================================================================
  sync_bit core_local_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_local_n)
  );

  sync_bit fabric_local_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .data_in  (fabric_rst_n),
    .data_out (fabric_local_n)
  );

  // The core reset input is also sampled on the fabric clock, so that the
  // fabric ports close after the third fabric edge that samples either input
  // low. That is before either domain's logic enters reset, and no later than
  // the first fabric edge after an input of minimum length rises.
  sync_bit core_input_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_input_n)
  );

  // ==========================================================================
  // Pulse stretch
  // ==========================================================================
  // Each local reset is held 15 cycles past its release. That covers the
  // round trip through the other domain's synchronizer and its FIFO pointer
  // reset, so a short raw pulse still clears both sides before either runs.
  // The fabric count also holds the core input's fabric sample, which keeps
  // the fabric domain in reset until the merged core reset has crossed.
  always_ff @(posedge core_clk) begin
    if (!core_local_n) begin
      core_hold <= HOLD_CYCLES;
    end else if (core_hold != 4'd0) begin
      core_hold <= core_hold - 4'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_local_n || !core_input_n) begin
      fabric_hold <= HOLD_CYCLES;
    end else if (fabric_hold != 4'd0) begin
      fabric_hold <= fabric_hold - 4'd1;
    end
  end

  assign core_stretched_n   = core_local_n & (core_hold == 4'd0);
  assign fabric_stretched_n = fabric_local_n & core_input_n & (fabric_hold == 4'd0);

  // registered for the crossing into the core domain
  always_ff @(posedge fabric_clk) begin
    fabric_stretched_q <= fabric_stretched_n;
  end

  // ==========================================================================
  // Cross-domain carry
  // ==========================================================================
  sync_bit fabric_to_core_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (fabric_stretched_q),
    .data_out (fabric_in_core_n)
  );

  // The fabric domain follows the merged core reset, so it leaves reset only
  // after the core domain has, and the stream and result ports open only
  // once both domains run.
  sync_bit core_to_fabric_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .data_in  (core_merged_n),
    .data_out (core_in_fabric_n)
  );

  // ==========================================================================
  // Merged resets
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    core_merged_n <= core_stretched_n & fabric_in_core_n;
    lane_copy_n   <= core_merged_n;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_merged_n <= fabric_stretched_n & core_in_fabric_n;
  end

  // The port reset closes stream_ready and result_valid from the fabric
  // synchronizers' outputs, one cycle ahead of the merged fabric reset.
  assign port_closed_n = fabric_merged_n & fabric_local_n & core_input_n;

  // test bypass
  assign core_reset_n   = test_mode ? core_rst_n   : core_merged_n;
  assign fabric_reset_n = test_mode ? fabric_rst_n : fabric_merged_n;
  assign port_reset_n   = test_mode ? fabric_rst_n : port_closed_n;
  assign lane_reset_n   = test_mode ? core_rst_n   : lane_copy_n;

endmodule

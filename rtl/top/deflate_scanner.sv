// ----------------------------------------------------------------------------
// deflate_scanner.sv  Deflate scanner top level
// ----------------------------------------------------------------------------
module deflate_scanner (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         stream_valid,
  output logic         stream_ready,
  input  logic [127:0] stream_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  localparam int LANES = 8;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_n;
  logic fabric_reset_n;
  logic port_reset_n;
  logic lane_reset_n;

  reset_control resets (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .test_mode      (test_mode),
    .core_reset_n   (core_reset_n),
    .fabric_reset_n (fabric_reset_n),
    .port_reset_n   (port_reset_n),
    .lane_reset_n   (lane_reset_n)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================
  // stream FIFO
  logic         stream_write_enable;
  logic         stream_storage_clk;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;

  // packet decoder
  logic               decoder_clk;
  logic               decoder_active;
  logic [LANES-1:0]   decoder_feed_valid;
  logic [1:0]         decoder_feed_kind;
  logic               decoder_feed_last;
  logic [127:0]       decoder_feed_data;
  logic               disp_valid;
  logic [15:0]        disp_seq;
  logic [13:0]        disp_len;
  logic               disp_file_start;
  logic [2:0]         disp_back_reach;
  logic               pattern_loaded;
  logic               error_valid;
  logic               error_ready;
  logic [63:0]        error_record;

  // state stitcher
  logic               stitcher_clk;
  logic               stitcher_active;
  logic [LANES-1:0]   stitcher_take;
  logic [3:0]         stitcher_state;
  logic [7:0]         results_pending;
  logic               record_valid;
  logic               record_ready;
  logic [63:0]        record_data;

  // result FIFO
  logic               result_storage_clk;
  logic               result_write_valid;
  logic               result_write_ready;
  logic               result_write_enable;
  logic [63:0]        result_write_data;

  // scheduler and crossbar
  logic               scheduler_clk;
  logic               crossbar_clk;
  logic               reconcile_active;
  logic               refq_waiting;
  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0][2:0]  read_bank;
  logic [LANES-1:0][9:0]  read_addr;
  logic [LANES-1:0]       read_grant;
  logic [LANES-1:0]       response_valid;
  logic [LANES-1:0][63:0] response_data;
  logic [LANES-1:0]   scheduler_release;

  // spine stage, toward the lanes
  logic [LANES-1:0]   feed_valid;
  logic [1:0]         feed_kind;
  logic               feed_last;
  logic [127:0]       feed_data;
  logic [LANES-1:0]   summary_take;
  logic [3:0]         summary_state;
  logic [LANES-1:0]   chunk_release;

  // spine stage, from the lanes
  logic [LANES-1:0]        feed_credit;
  logic [LANES-1:0]        summary_ready;
  logic [LANES-1:0]        summary_valid;
  logic [LANES-1:0][3:0]   summary_end_state;
  logic [LANES-1:0][12:0]  summary_count;
  logic [LANES-1:0][12:0]  summary_first;
  logic [LANES-1:0][12:0]  summary_last;
  logic [LANES-1:0][2:0]   summary_error;
  logic [LANES-1:0][15:0]  chunk_seq;
  logic [LANES-1:0]        chunk_active;
  logic [LANES-1:0][10:0]  chunk_written;
  logic [LANES-1:0]        chunk_final;

  // lane pins
  logic [LANES-1:0]        lane_feed_credit;
  logic [LANES-1:0]        lane_bank_read;
  logic [LANES-1:0][9:0]   lane_bank_addr;
  logic [LANES-1:0][63:0]  lane_bank_data;
  logic [LANES-1:0]        lane_fill_valid;
  logic [LANES-1:0][9:0]   lane_fill_addr;
  logic [LANES-1:0][63:0]  lane_fill_data;
  logic [LANES-1:0][7:0]   lane_fill_mask;
  logic [LANES-1:0]        lane_fill_last;
  logic [LANES-1:0]        lane_fill_error;
  logic [LANES-1:0]        lane_fill_credit;
  logic [LANES-1:0]        lane_refq_valid;
  logic [LANES-1:0][5:0]   lane_refq_tag;
  logic [LANES-1:0][12:0]  lane_refq_dest;
  logic [LANES-1:0][8:0]   lane_refq_length;
  logic [LANES-1:0][15:0]  lane_refq_distance;
  logic [LANES-1:0][15:0]  lane_chunk_seq;
  logic [LANES-1:0]        lane_chunk_active;
  logic [LANES-1:0][10:0]  lane_chunk_written;
  logic [LANES-1:0]        lane_chunk_final;
  logic [LANES-1:0]        lane_summary_ready;
  logic [LANES-1:0]        lane_summary_valid;
  logic [LANES-1:0][3:0]   lane_summary_end_state;
  logic [LANES-1:0][12:0]  lane_summary_count;
  logic [LANES-1:0][12:0]  lane_summary_first;
  logic [LANES-1:0][12:0]  lane_summary_last;
  logic [LANES-1:0][2:0]   lane_summary_error;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // Each gate is forced on while its domain is in reset, so every gated flop
  // sees the reset. The enables are combinational from flops, which gives the
  // gates no added latency.
  clock_gate stream_storage_gate (
    .clk         (fabric_clk),
    .enable      (stream_write_enable | ~fabric_reset_n),
    .test_enable (test_mode),
    .gated_clk   (stream_storage_clk)
  );

  clock_gate result_storage_gate (
    .clk         (core_clk),
    .enable      (result_write_enable | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (result_storage_clk)
  );

  clock_gate decoder_gate (
    .clk         (core_clk),
    .enable      (decoder_active | (feed_valid != '0) | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (decoder_clk)
  );

  clock_gate stitcher_gate (
    .clk         (core_clk),
    .enable      (stitcher_active | (summary_take != '0) | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (stitcher_clk)
  );

  clock_gate scheduler_gate (
    .clk         (core_clk),
    .enable      (reconcile_active | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (scheduler_clk)
  );

  clock_gate crossbar_gate (
    .clk         (core_clk),
    .enable      (reconcile_active | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (crossbar_clk)
  );

  // ==========================================================================
  // Fabric interface
  // ==========================================================================
  stream_fifo stream_buffer (
    .write_clk    (fabric_clk),
    .storage_clk  (stream_storage_clk),
    .write_rst_n  (fabric_reset_n),
    .port_rst_n   (port_reset_n),
    .write_valid  (stream_valid),
    .write_ready  (stream_ready),
    .write_data   (stream_data),
    .write_enable (stream_write_enable),
    .read_clk     (core_clk),
    .read_rst_n   (core_reset_n),
    .read_valid   (beat_valid),
    .read_ready   (beat_ready),
    .read_data    (beat_data)
  );

  // stitcher records first, order errors in the gaps
  assign result_write_valid = record_valid | error_valid;
  assign result_write_data  = record_valid ? record_data : error_record;
  assign record_ready       = result_write_ready;
  assign error_ready        = result_write_ready & ~record_valid;

  result_fifo result_buffer (
    .write_clk    (core_clk),
    .storage_clk  (result_storage_clk),
    .write_rst_n  (core_reset_n),
    .write_valid  (result_write_valid),
    .write_ready  (result_write_ready),
    .write_data   (result_write_data),
    .write_enable (result_write_enable),
    .read_clk     (fabric_clk),
    .read_rst_n   (fabric_reset_n),
    .port_rst_n   (port_reset_n),
    .read_valid   (result_valid),
    .read_ready   (result_ready),
    .read_data    (result_data)
  );

  // ==========================================================================
  // Packet decoder
  // ==========================================================================
  packet_decoder decoder (
    .clk             (decoder_clk),
    .rst_n           (core_reset_n),
    .in_valid        (beat_valid),
    .in_ready        (beat_ready),
    .in_data         (beat_data),
    .feed_valid      (decoder_feed_valid),
    .feed_kind       (decoder_feed_kind),
    .feed_last       (decoder_feed_last),
    .feed_data       (decoder_feed_data),
    .feed_credit     (feed_credit),
    .disp_valid      (disp_valid),
    .disp_seq        (disp_seq),
    .disp_len        (disp_len),
    .disp_file_start (disp_file_start),
    .disp_back_reach (disp_back_reach),
    .results_pending (results_pending),
    .pattern_loaded  (pattern_loaded),
    .error_valid     (error_valid),
    .error_ready     (error_ready),
    .error_record    (error_record),
    .active          (decoder_active)
  );

  // ==========================================================================
  // State stitcher
  // ==========================================================================
  state_stitcher stitcher (
    .clk               (stitcher_clk),
    .rst_n             (core_reset_n),
    .disp_valid        (disp_valid),
    .disp_seq          (disp_seq),
    .disp_file_start   (disp_file_start),
    .pattern_loaded    (pattern_loaded),
    .summary_take      (stitcher_take),
    .summary_state     (stitcher_state),
    .summary_ready     (summary_ready),
    .summary_valid     (summary_valid),
    .summary_end_state (summary_end_state),
    .summary_count     (summary_count),
    .summary_first     (summary_first),
    .summary_last      (summary_last),
    .summary_error     (summary_error),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .results_pending   (results_pending),
    .active            (stitcher_active)
  );

  // ==========================================================================
  // Reconcile scheduler and window crossbar
  // ==========================================================================
  // A lane's queue head comes straight from its pin, from up to a lane width
  // and the spine away, too late for the gates' enables. It wakes the gates
  // one cycle later through a register, which the head waits out, since it is
  // shown until removed.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      refq_waiting <= 1'b0;
    end else begin
      refq_waiting <= (lane_refq_valid != '0);
    end
  end

  assign reconcile_active = (results_pending != 8'd0) | disp_valid | refq_waiting;

  reconcile_scheduler scheduler (
    .core_clk        (scheduler_clk),
    .core_rst_n      (core_reset_n),
    .disp_valid      (disp_valid),
    .disp_seq        (disp_seq),
    .disp_len        (disp_len),
    .disp_file_start (disp_file_start),
    .disp_back_reach (disp_back_reach),
    .refq_valid      (lane_refq_valid),
    .refq_tag        (lane_refq_tag),
    .refq_dest       (lane_refq_dest),
    .refq_length     (lane_refq_length),
    .refq_distance   (lane_refq_distance),
    .chunk_seq       (chunk_seq),
    .chunk_active    (chunk_active),
    .chunk_written   (chunk_written),
    .chunk_final     (chunk_final),
    .chunk_release   (scheduler_release),
    .fill_valid      (lane_fill_valid),
    .fill_addr       (lane_fill_addr),
    .fill_data       (lane_fill_data),
    .fill_mask       (lane_fill_mask),
    .fill_last       (lane_fill_last),
    .fill_error      (lane_fill_error),
    .fill_credit     (lane_fill_credit),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  window_crossbar crossbar (
    .core_clk       (crossbar_clk),
    .core_rst_n     (core_reset_n),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .read_grant     (read_grant),
    .bank_read      (lane_bank_read),
    .bank_addr      (lane_bank_addr),
    .bank_data      (lane_bank_data),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  // ==========================================================================
  // Spine stage
  // ==========================================================================
  // Lane-facing control crosses the spine, so it is registered here as well as
  // at the lane pins.
  always_ff @(posedge decoder_clk) begin
    if (!core_reset_n) begin
      feed_valid  <= '0;
      feed_credit <= '0;
    end else begin
      feed_valid  <= decoder_feed_valid;
      feed_credit <= lane_feed_credit;
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (decoder_feed_valid != '0) begin
      feed_kind <= decoder_feed_kind;
      feed_last <= decoder_feed_last;
      feed_data <= decoder_feed_data;
    end
  end

  always_ff @(posedge stitcher_clk) begin
    if (!core_reset_n) begin
      summary_take  <= '0;
      summary_state <= '0;
      summary_ready <= '0;
      summary_valid <= '0;
    end else begin
      summary_take  <= stitcher_take;
      summary_state <= stitcher_state;
      summary_ready <= lane_summary_ready;
      summary_valid <= lane_summary_valid;
    end
  end

  always_ff @(posedge stitcher_clk) begin
    summary_end_state <= lane_summary_end_state;
    summary_count     <= lane_summary_count;
    summary_first     <= lane_summary_first;
    summary_last      <= lane_summary_last;
    summary_error     <= lane_summary_error;
  end

  always_ff @(posedge scheduler_clk) begin
    if (!core_reset_n) begin
      chunk_release <= '0;
      chunk_active  <= '0;
      chunk_final   <= '0;
    end else begin
      chunk_release <= scheduler_release;
      chunk_active  <= lane_chunk_active;
      chunk_final   <= lane_chunk_final;
    end
  end

  always_ff @(posedge scheduler_clk) begin
    chunk_seq     <= lane_chunk_seq;
    chunk_written <= lane_chunk_written;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    scanner_lane scanner (
      .core_clk          (core_clk),
      .core_rst_n        (lane_reset_n),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[8*lane+7:8*lane]),
      .scan_out          (scan_out[8*lane+7:8*lane]),
      .feed_valid        (feed_valid[lane]),
      .feed_kind         (feed_kind),
      .feed_last         (feed_last),
      .feed_data         (feed_data),
      .feed_credit       (lane_feed_credit[lane]),
      .bank_read         (lane_bank_read[lane]),
      .bank_addr         (lane_bank_addr[lane]),
      .bank_data         (lane_bank_data[lane]),
      .fill_valid        (lane_fill_valid[lane]),
      .fill_addr         (lane_fill_addr[lane]),
      .fill_data         (lane_fill_data[lane]),
      .fill_mask         (lane_fill_mask[lane]),
      .fill_last         (lane_fill_last[lane]),
      .fill_error        (lane_fill_error[lane]),
      .fill_credit       (lane_fill_credit[lane]),
      .refq_valid        (lane_refq_valid[lane]),
      .refq_tag          (lane_refq_tag[lane]),
      .refq_dest         (lane_refq_dest[lane]),
      .refq_length       (lane_refq_length[lane]),
      .refq_distance     (lane_refq_distance[lane]),
      .chunk_seq         (lane_chunk_seq[lane]),
      .chunk_active      (lane_chunk_active[lane]),
      .chunk_decoded     (),
      .chunk_written     (lane_chunk_written[lane]),
      .chunk_final       (lane_chunk_final[lane]),
      .chunk_release     (chunk_release[lane]),
      .summary_ready     (lane_summary_ready[lane]),
      .summary_take      (summary_take[lane]),
      .summary_state     (summary_state),
      .summary_valid     (lane_summary_valid[lane]),
      .summary_end_state (lane_summary_end_state[lane]),
      .summary_count     (lane_summary_count[lane]),
      .summary_first     (lane_summary_first[lane]),
      .summary_last      (lane_summary_last[lane]),
      .summary_error     (lane_summary_error[lane])
    );
  end

  // top chains are stitched by the flow
  assign scan_out[71:64] = '0;

endmodule

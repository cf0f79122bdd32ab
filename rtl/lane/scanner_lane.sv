// ----------------------------------------------------------------------------
// scanner_lane.sv  Scanner lane partition top
// ----------------------------------------------------------------------------
module scanner_lane #(
  parameter int DFA_STATES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         feed_valid,
  input  logic [1:0]   feed_kind,
  input  logic         feed_last,
  input  logic [127:0] feed_data,
  output logic         feed_credit,

  input  logic         bank_read,
  input  logic [9:0]   bank_addr,
  output logic [63:0]  bank_data,

  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [63:0]  fill_data,
  input  logic [7:0]   fill_mask,
  input  logic         fill_last,
  input  logic         fill_error,
  output logic         fill_credit,

  output logic         refq_valid,
  output logic [5:0]   refq_tag,
  output logic [12:0]  refq_dest,
  output logic [8:0]   refq_length,
  output logic [15:0]  refq_distance,

  output logic [15:0]  chunk_seq,
  output logic         chunk_active,
  output logic         chunk_decoded,
  output logic [10:0]  chunk_written,
  output logic         chunk_final,
  input  logic         chunk_release,

  output logic         summary_ready,
  input  logic         summary_take,
  input  logic [3:0]   summary_state,
  output logic         summary_valid,
  output logic [3:0]   summary_end_state,
  output logic [12:0]  summary_count,
  output logic [12:0]  summary_first,
  output logic [12:0]  summary_last,
  output logic [2:0]   summary_error
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Lane-internal connections
  // ==========================================================================
  logic                      desc_valid;
  logic                      desc_ready;
  logic [13:0]               desc_len;
  logic                      desc_file_start;
  logic [2:0]                desc_back_reach;
  logic [15:0]               desc_seq;

  logic                      tok_valid;
  logic                      tok_ready;
  logic [1:0]                tok_kind;
  logic [15:0]               tok_lit;
  logic [8:0]                tok_length;
  logic [15:0]               tok_distance;
  logic [1:0]                tok_error;

  logic                      pat_valid;
  logic                      pat_ready;
  logic                      pat_first;
  logic                      pat_last;
  logic [127:0]              pat_data;

  logic                      scan_avail;
  logic [13:0]               scan_len;
  logic [13:0]               scan_limit;
  logic                      scan_final;
  logic [2:0]                scan_error;
  logic                      scan_next_avail;
  logic [13:0]               scan_next_len;
  logic [13:0]               scan_next_limit;
  logic                      scan_next_final;
  logic [2:0]                scan_next_error;
  logic                      scan_done;
  logic [10:0]               dfa_word;

  logic                      dfa_read;
  logic [9:0]                dfa_addr;
  logic                      dfa_grant;
  logic [63:0]               dfa_data;

  logic                      summary_full;
  logic                      end_load;
  logic [4*DFA_STATES-1:0]   end_state;
  logic                      record_load;
  logic [13*DFA_STATES-1:0]  record_count;
  logic [13*DFA_STATES-1:0]  record_first;
  logic [13*DFA_STATES-1:0]  record_last;
  logic [2:0]                record_error;

  // ==========================================================================
  // Unit group clocks
  // ==========================================================================
  logic       front_clk;
  logic       back_clk;
  logic       dfa_clk;
  logic       summary_clk;
  logic       front_enable;
  logic       back_enable;
  logic       dfa_enable;
  logic       summary_enable;

  logic       front_busy;
  logic       back_busy;
  logic       dfa_busy;
  logic       summary_busy;
  logic [1:0] front_hold;
  logic [1:0] back_hold;

  // The front and back end gates stay open for three cycles after their
  // group goes quiet, so that registers which follow other registers every
  // cycle (port status, look-ahead, carries) settle before the clock stops.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      front_hold <= 2'd3;
      back_hold  <= 2'd3;
    end else begin
      if (front_busy) begin
        front_hold <= 2'd3;
      end else if (front_hold != 2'd0) begin
        front_hold <= front_hold - 2'd1;
      end
      if (back_busy) begin
        back_hold <= 2'd3;
      end else if (back_hold != 2'd0) begin
        back_hold <= back_hold - 2'd1;
      end
    end
  end

  // Every gate is open during reset so that gated flops see it
  assign front_enable   = !rst_n || front_busy || (front_hold != 2'd0);
  assign back_enable    = !rst_n || back_busy || dfa_busy || (back_hold != 2'd0);
  assign dfa_enable     = !rst_n || scan_avail || pat_valid || dfa_busy;
  assign summary_enable = !rst_n || summary_busy || end_load || record_load;

  clock_gate front_gate (
    .clk         (core_clk),
    .enable      (front_enable),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  clock_gate back_gate (
    .clk         (core_clk),
    .enable      (back_enable),
    .test_enable (test_mode),
    .gated_clk   (back_clk)
  );

  clock_gate dfa_gate (
    .clk         (core_clk),
    .enable      (dfa_enable),
    .test_enable (test_mode),
    .gated_clk   (dfa_clk)
  );

  clock_gate summary_gate (
    .clk         (core_clk),
    .enable      (summary_enable),
    .test_enable (test_mode),
    .gated_clk   (summary_clk)
  );

  // ==========================================================================
  // Units
  // ==========================================================================
  lane_front front (
    .clk             (front_clk),
    .pin_clk         (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .feed_valid      (feed_valid),
    .feed_kind       (feed_kind),
    .feed_last       (feed_last),
    .feed_data       (feed_data),
    .feed_credit     (feed_credit),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_len        (desc_len),
    .desc_file_start (desc_file_start),
    .desc_back_reach (desc_back_reach),
    .desc_seq        (desc_seq),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_kind        (tok_kind),
    .tok_lit         (tok_lit),
    .tok_length      (tok_length),
    .tok_distance    (tok_distance),
    .tok_error       (tok_error),
    .pat_valid       (pat_valid),
    .pat_ready       (pat_ready),
    .pat_first       (pat_first),
    .pat_last        (pat_last),
    .pat_data        (pat_data),
    .busy            (front_busy)
  );

  lane_back back (
    .clk             (back_clk),
    .pin_clk         (core_clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_len        (desc_len),
    .desc_file_start (desc_file_start),
    .desc_back_reach (desc_back_reach),
    .desc_seq        (desc_seq),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_kind        (tok_kind),
    .tok_lit         (tok_lit),
    .tok_length      (tok_length),
    .tok_distance    (tok_distance),
    .tok_error       (tok_error),
    .bank_read       (bank_read),
    .bank_addr       (bank_addr),
    .bank_data       (bank_data),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_mask       (fill_mask),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_credit     (fill_credit),
    .refq_valid      (refq_valid),
    .refq_tag        (refq_tag),
    .refq_dest       (refq_dest),
    .refq_length     (refq_length),
    .refq_distance   (refq_distance),
    .chunk_seq       (chunk_seq),
    .chunk_active    (chunk_active),
    .chunk_decoded   (chunk_decoded),
    .chunk_written   (chunk_written),
    .chunk_final     (chunk_final),
    .chunk_release   (chunk_release),
    .scan_avail      (scan_avail),
    .scan_len        (scan_len),
    .scan_limit      (scan_limit),
    .scan_final      (scan_final),
    .scan_error      (scan_error),
    .scan_next_avail (scan_next_avail),
    .scan_next_len   (scan_next_len),
    .scan_next_limit (scan_next_limit),
    .scan_next_final (scan_next_final),
    .scan_next_error (scan_next_error),
    .scan_done       (scan_done),
    .dfa_word        (dfa_word),
    .dfa_read        (dfa_read),
    .dfa_addr        (dfa_addr),
    .dfa_grant       (dfa_grant),
    .dfa_data        (dfa_data),
    .busy            (back_busy)
  );

  dfa_engine #(
    .DFA_STATES (DFA_STATES)
  ) dfa (
    .clk             (dfa_clk),
    .rst_n           (rst_n),
    .pat_valid       (pat_valid),
    .pat_ready       (pat_ready),
    .pat_first       (pat_first),
    .pat_data        (pat_data),
    .scan_avail      (scan_avail),
    .scan_len        (scan_len),
    .scan_limit      (scan_limit),
    .scan_final      (scan_final),
    .scan_error      (scan_error),
    .scan_next_avail (scan_next_avail),
    .scan_next_len   (scan_next_len),
    .scan_next_limit (scan_next_limit),
    .scan_next_final (scan_next_final),
    .scan_next_error (scan_next_error),
    .scan_done       (scan_done),
    .dfa_word        (dfa_word),
    .dfa_read        (dfa_read),
    .dfa_addr        (dfa_addr),
    .dfa_grant       (dfa_grant),
    .dfa_data        (dfa_data),
    .summary_full    (summary_full),
    .end_load        (end_load),
    .end_state       (end_state),
    .record_load     (record_load),
    .record_count    (record_count),
    .record_first    (record_first),
    .record_last     (record_last),
    .record_error    (record_error),
    .dfa_busy        (dfa_busy)
  );

  chunk_summary #(
    .DFA_STATES (DFA_STATES)
  ) summary (
    .clk               (summary_clk),
    .pin_clk           (core_clk),
    .rst_n             (rst_n),
    .end_load          (end_load),
    .end_state         (end_state),
    .record_load       (record_load),
    .record_count      (record_count),
    .record_first      (record_first),
    .record_last       (record_last),
    .record_error      (record_error),
    .summary_full      (summary_full),
    .summary_busy      (summary_busy),
    .summary_ready     (summary_ready),
    .summary_take      (summary_take),
    .summary_state     (summary_state),
    .summary_valid     (summary_valid),
    .summary_end_state (summary_end_state),
    .summary_count     (summary_count),
    .summary_first     (summary_first),
    .summary_last      (summary_last),
    .summary_error     (summary_error)
  );

endmodule

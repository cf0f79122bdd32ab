// ----------------------------------------------------------------------------
// chunk_summary.sv  Records of every start state until taken
// ----------------------------------------------------------------------------
module chunk_summary #(
  parameter int DFA_STATES = 16
) (
  input  logic                       clk,
  input  logic                       pin_clk,
  input  logic                       rst_n,

  input  logic                       end_load,
  input  logic [4*DFA_STATES-1:0]    end_state,
  input  logic                       record_load,
  input  logic [13*DFA_STATES-1:0]   record_count,
  input  logic [13*DFA_STATES-1:0]   record_first,
  input  logic [13*DFA_STATES-1:0]   record_last,
  input  logic [2:0]                 record_error,
  output logic                       summary_full,
  output logic                       summary_busy,

  output logic                       summary_ready,
  input  logic                       summary_take,
  input  logic [3:0]                 summary_state,
  output logic                       summary_valid,
  output logic [3:0]                 summary_end_state,
  output logic [12:0]                summary_count,
  output logic [12:0]                summary_first,
  output logic [12:0]                summary_last,
  output logic [2:0]                 summary_error
);

  // ==========================================================================
  // Held records
  // ==========================================================================
  logic [4*DFA_STATES-1:0]   held_end;
  logic [13*DFA_STATES-1:0]  held_count;
  logic [13*DFA_STATES-1:0]  held_first;
  logic [13*DFA_STATES-1:0]  held_last;
  logic [2:0]                held_error;

  always_ff @(posedge clk) begin
    if (end_load) begin
      held_end <= end_state;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      held_count <= record_count;
      held_first <= record_first;
      held_last  <= record_last;
      held_error <= record_error;
    end
  end

  // ==========================================================================
  // Take port
  // ==========================================================================
  // The pin registers run on the lane's root clock, so that a take opens the
  // unit's clock gate from a register and never from the pin itself.
  logic                take_q;
  logic [3:0]          state_q;
  logic                take_hit;

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      take_q  <= 1'b0;
      state_q <= 4'd0;
    end else begin
      take_q  <= summary_take;
      state_q <= summary_state;
    end
  end

  assign take_hit = take_q && summary_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_full <= 1'b0;
    end else if (record_load) begin
      summary_full <= 1'b1;
    end else if (take_hit) begin
      summary_full <= 1'b0;
    end
  end

  assign summary_ready = summary_full;

  // ==========================================================================
  // Track select
  // ==========================================================================
  logic [3:0]          chosen_end;
  logic [12:0]         chosen_count;
  logic [12:0]         chosen_first;
  logic [12:0]         chosen_last;
  logic                forced;

  always_comb begin
    chosen_end   = 4'd0;
    chosen_count = 13'd0;
    chosen_first = 13'd0;
    chosen_last  = 13'd0;
    for (int track = 0; track < DFA_STATES; track++) begin
      if (state_q == track[3:0]) begin
        chosen_end   = chosen_end   | held_end[4*track +: 4];
        chosen_count = chosen_count | held_count[13*track +: 13];
        chosen_first = chosen_first | held_first[13*track +: 13];
        chosen_last  = chosen_last  | held_last[13*track +: 13];
      end
    end
  end

  // A start state without a track reads like an error record
  assign forced = (held_error != 3'd0) || ({1'b0, state_q} >= 5'(DFA_STATES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid     <= 1'b0;
      summary_end_state <= 4'd0;
      summary_count     <= 13'd0;
      summary_first     <= 13'd0;
      summary_last      <= 13'd0;
      summary_error     <= 3'd0;
    end else begin
      summary_valid <= take_hit;
      if (take_hit) begin
        summary_error <= held_error;
        if (forced) begin
          summary_end_state <= state_q;
          summary_count     <= 13'd0;
          summary_first     <= 13'd0;
          summary_last      <= 13'd0;
        end else begin
          summary_end_state <= chosen_end;
          summary_count     <= chosen_count;
          summary_first     <= chosen_first;
          summary_last      <= chosen_last;
        end
      end
    end
  end

  // ==========================================================================
  // Clock gate request
  // ==========================================================================
  assign summary_busy = take_q || summary_valid;

endmodule

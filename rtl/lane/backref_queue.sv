// ----------------------------------------------------------------------------
// backref_queue.sv  Queue of unresolved copies awaiting fills
// ----------------------------------------------------------------------------
module backref_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [12:0] push_dest,
  input  logic [13:0] push_end,
  input  logic [15:0] push_distance,
  output logic        full,
  output logic        empty,

  input  logic [12:0] check_start,
  input  logic [13:0] check_end,
  output logic        check_overlap,

  input  logic        pop,
  output logic        head_valid,
  output logic [12:0] head_dest,

  output logic        refq_valid,
  output logic [5:0]  refq_tag,
  output logic [12:0] refq_dest,
  output logic [8:0]  refq_length,
  output logic [15:0] refq_distance
);

  // Entries enter at stage 0 and move one stage a cycle towards the head
  // stage while any stage ahead of them is free, so the queue needs no
  // head multiplexer. An entry reaches an empty queue's head after DEPTH
  // cycles.
  localparam int DEPTH  = 64;
  localparam int GROUPS = DEPTH / 8;

  // Stages below the head keep the distance modulo 32768 (0 stands for 32768).
  // The stage arrays are packed, so that synthesis cannot take them for a
  // memory and regroup their registers under other names (sign-off rtl
  // check, run R31).
  logic [DEPTH-2:0][12:0] stage_dest;
  logic [DEPTH-2:0][8:0]  stage_length;
  logic [DEPTH-2:0][14:0] stage_distance;
  logic [DEPTH-1:0] stage_valid;

  logic [6:0]  count;
  logic [6:0]  count_up;
  logic [6:0]  count_down;
  logic        pop_ok;
  logic [8:0]  push_length;
  logic [12:0] bound_dest;
  logic [13:0] newest_end;

  assign pop_ok      = pop && stage_valid[DEPTH-1];
  assign push_length = push_end[8:0] - push_dest[8:0];
  assign count_up    = count + 7'd1;
  assign count_down  = count - 7'd1;
  assign full        = count[6];
  assign empty       = (count == 7'd0);

  // ==========================================================================
  // Free stage ahead
  // ==========================================================================
  logic [DEPTH-1:0]  stage_free;
  logic [DEPTH-1:0]  free_in_group;
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] group_free_ahead;
  logic [DEPTH-1:0]  advance;

  assign stage_free = ~stage_valid;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group] = |stage_free[8*group +: 8];
      for (int index = 0; index < 8; index++) begin
        free_in_group[8*group + index] = |(stage_free[8*group +: 8] >> index);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_free_ahead[group] = |(group_free >> (group + 1));
    end
  end

  // A pop frees the head stage in the same cycle
  always_comb begin
    for (int stage = 0; stage < DEPTH; stage++) begin
      advance[stage] = free_in_group[stage] || group_free_ahead[stage / 8] || pop_ok;
    end
  end

  // ==========================================================================
  // Stages
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      count       <= 7'd0;
      refq_tag    <= 6'd0;
    end else begin
      if (advance[0]) begin
        stage_valid[0] <= push;
      end
      for (int stage = 1; stage < DEPTH; stage++) begin
        if (advance[stage]) begin
          stage_valid[stage] <= stage_valid[stage-1];
        end
      end
      if (pop_ok) begin
        refq_tag <= refq_tag + 6'd1;
      end
      // both neighbours come from the register, and the late push only selects
      if (push && !pop_ok) begin
        count <= count_up;
      end else if (pop_ok && !push) begin
        count <= count_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance[0]) begin
      stage_dest[0]     <= push_dest;
      stage_length[0]   <= push_length;
      stage_distance[0] <= push_distance[14:0];
    end
    for (int stage = 1; stage < DEPTH-1; stage++) begin
      if (advance[stage]) begin
        stage_dest[stage]     <= stage_dest[stage-1];
        stage_length[stage]   <= stage_length[stage-1];
        stage_distance[stage] <= stage_distance[stage-1];
      end
    end
    if (advance[DEPTH-1]) begin
      refq_dest     <= stage_dest[DEPTH-2];
      refq_length   <= stage_length[DEPTH-2];
      refq_distance <= {stage_distance[DEPTH-2] == 15'd0, stage_distance[DEPTH-2]};
    end
  end

  assign refq_valid = stage_valid[DEPTH-1];

  // ==========================================================================
  // First queued destination
  // ==========================================================================
  // While the oldest entry is still on its way to the head, the destination
  // of the last popped entry bounds it from below
  always_ff @(posedge clk) begin
    if (push && (empty || ((count == 7'd1) && pop_ok))) begin
      bound_dest <= push_dest;
    end else if (pop_ok) begin
      bound_dest <= refq_dest;
    end
    if (push) begin
      newest_end <= push_end;
    end
  end

  assign head_valid = !empty;
  assign head_dest  = refq_valid ? refq_dest : bound_dest;

  // ==========================================================================
  // Source overlap
  // ==========================================================================
  // Queued ranges are disjoint and in destination order, so the span from
  // the first queued destination to the newest end covers them all. A copy
  // whose source only meets a gap in the span is queued as well.
  assign check_overlap = !empty &&
                         ({1'b0, check_start} < newest_end) &&
                         (check_end > {1'b0, head_dest});

endmodule

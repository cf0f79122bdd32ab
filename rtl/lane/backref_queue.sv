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

  localparam int DEPTH = 64;

  logic [12:0] entry_dest     [DEPTH];
  logic [13:0] entry_end      [DEPTH];
  logic [15:0] entry_distance [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [5:0]  head;
  logic [5:0]  tail;
  logic [6:0]  count;
  logic        pop_ok;

  // A push is held one cycle before it reaches the storage, which keeps the
  // wide entry enables off the copier's stage-advance path
  logic        pending_valid;
  logic [12:0] pending_dest;
  logic [13:0] pending_end;
  logic [15:0] pending_distance;

  assign full   = (count == 7'd64);
  assign empty  = (count == 7'd0);
  assign pop_ok = pop && entry_valid[head];

  // ==========================================================================
  // Storage
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= 6'd0;
      tail          <= 6'd0;
      count         <= 7'd0;
      entry_valid   <= '0;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= push;
      if (pending_valid) begin
        tail              <= tail + 6'd1;
        entry_valid[tail] <= 1'b1;
      end
      if (pop_ok) begin
        head              <= head + 6'd1;
        entry_valid[head] <= 1'b0;
      end
      count <= count + {6'd0, push} - {6'd0, pop_ok};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending_dest     <= push_dest;
      pending_end      <= push_end;
      pending_distance <= push_distance;
    end
    if (pending_valid) begin
      entry_dest[tail]     <= pending_dest;
      entry_end[tail]      <= pending_end;
      entry_distance[tail] <= pending_distance;
    end
  end

  // ==========================================================================
  // Source overlap with any queued destination range
  // ==========================================================================
  logic [DEPTH-1:0] overlap;
  logic             pending_overlap;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      overlap[slot] = entry_valid[slot] &&
                      ({1'b0, entry_dest[slot]} < check_end) &&
                      (entry_end[slot] > {1'b0, check_start});
    end
  end

  assign pending_overlap = pending_valid &&
                           ({1'b0, pending_dest} < check_end) &&
                           (pending_end > {1'b0, check_start});
  assign check_overlap   = pending_overlap || (|overlap);

  // ==========================================================================
  // Head entry
  // ==========================================================================
  assign head_valid = entry_valid[head];
  assign head_dest  = entry_dest[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refq_valid    <= 1'b0;
      refq_tag      <= 6'd0;
      refq_dest     <= 13'd0;
      refq_length   <= 9'd0;
      refq_distance <= 16'd0;
    end else begin
      refq_valid    <= head_valid;
      refq_tag      <= head;
      refq_dest     <= 13'd0;
      refq_length   <= 9'd0;
      refq_distance <= 16'd0;
      if (head_valid) begin
        refq_dest     <= entry_dest[head];
        refq_length   <= 9'(entry_end[head] - {1'b0, entry_dest[head]});
        refq_distance <= entry_distance[head];
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// state_stitcher.sv  Start state selection and result records
// ----------------------------------------------------------------------------
module state_stitcher (
  input  logic             clk,
  input  logic             rst_n,

  // dispatch
  input  logic             disp_valid,
  input  logic [15:0]      disp_seq,
  input  logic             disp_file_start,
  input  logic             pattern_loaded,

  // lane summaries
  output logic [7:0]       summary_take,
  output logic [3:0]       summary_state,
  input  logic [7:0]       summary_ready,
  input  logic [7:0]       summary_valid,
  input  logic [7:0][3:0]  summary_end_state,
  input  logic [7:0][12:0] summary_count,
  input  logic [7:0][12:0] summary_first,
  input  logic [7:0][12:0] summary_last,
  input  logic [7:0][2:0]  summary_error,

  // result records
  output logic             record_valid,
  input  logic             record_ready,
  output logic [63:0]      record_data,
  output logic [7:0]       results_pending,

  output logic             active
);

  logic         waiting;
  logic [15:0]  next_seq;
  logic [7:0]   lane;
  logic [7:0]   pending;
  logic [127:0] file_start;
  logic [3:0]   end_state;
  logic [3:0]   start_state;
  logic [3:0]   chosen_state;
  logic         take;
  logic         record_done;

  logic         lane_ready;
  logic         lane_valid;
  logic [3:0]   lane_end_state;
  logic [12:0]  lane_count;
  logic [12:0]  lane_first;
  logic [12:0]  lane_last;
  logic [2:0]   lane_error;
  logic         forced;
  logic [3:0]   record_end;

  assign chosen_state = file_start[next_seq[6:0]] ? 4'd0 : end_state;
  assign take         = ~waiting & ~record_valid & (pending != 8'd0) & lane_ready;
  assign record_done  = record_valid & record_ready;

  // ==========================================================================
  // Lane of the oldest chunk
  // ==========================================================================
  // lane is next_seq[2:0] held one-hot in its own register, so that the
  // summaries arriving from across the spine are selected by AND-OR alone.
  always_comb begin
    lane_ready     = 1'b0;
    lane_valid     = 1'b0;
    lane_end_state = '0;
    lane_count     = '0;
    lane_first     = '0;
    lane_last      = '0;
    lane_error     = '0;
    for (int index = 0; index < 8; index++) begin
      lane_ready     = lane_ready | (lane[index] & summary_ready[index]);
      lane_valid     = lane_valid | (lane[index] & summary_valid[index]);
      lane_end_state = lane_end_state | ({4{lane[index]}} & summary_end_state[index]);
      lane_count     = lane_count | ({13{lane[index]}} & summary_count[index]);
      lane_first     = lane_first | ({13{lane[index]}} & summary_first[index]);
      lane_last      = lane_last | ({13{lane[index]}} & summary_last[index]);
      lane_error     = lane_error | ({3{lane[index]}} & summary_error[index]);
    end
  end

  // ==========================================================================
  // Chunk order
  // ==========================================================================
  // Dispatched seqs are consecutive, so a count and the oldest seq describe
  // every chunk still owed a record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      next_seq <= '0;
      lane     <= 8'd1;
    end else begin
      pending <= pending + {7'd0, disp_valid} - {7'd0, record_done};
      if (disp_valid && pending == 8'd0) begin
        next_seq <= disp_seq;
        lane     <= 8'd1 << disp_seq[2:0];
      end else if (waiting && lane_valid) begin
        next_seq <= next_seq + 16'd1;
        lane     <= {lane[6:0], lane[7]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      file_start[disp_seq[6:0]] <= disp_file_start;
    end
  end

  assign results_pending = pending;

  // ==========================================================================
  // Summary take
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      summary_take  <= '0;
      summary_state <= '0;
      start_state   <= '0;
    end else begin
      summary_take <= '0;
      if (take) begin
        waiting            <= 1'b1;
        summary_take       <= lane;
        summary_state      <= chosen_state;
        start_state        <= chosen_state;
      end else if (waiting && lane_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Record build
  // ==========================================================================
  assign forced     = (lane_error != 3'd0) | ~pattern_loaded;
  assign record_end = forced ? start_state : lane_end_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid       <= 1'b0;
      record_data        <= '0;
      end_state          <= '0;
    end else if (waiting && lane_valid) begin
      record_valid       <= 1'b1;
      end_state          <= record_end;
      record_data[63:52] <= next_seq[11:0];
      record_data[51]    <= ~pattern_loaded;
      record_data[50]    <= 1'b0;
      record_data[49:47] <= lane_error;
      record_data[46:43] <= start_state;
      record_data[42:39] <= record_end;
      record_data[38:26] <= forced ? 13'd0 : lane_count;
      record_data[25:13] <= forced ? 13'd0 : lane_first;
      record_data[12:0]  <= forced ? 13'd0 : lane_last;
    end else if (record_ready) begin
      record_valid       <= 1'b0;
    end
  end

  // clock gate wake
  assign active = (pending != 8'd0) | disp_valid | record_valid | waiting;

endmodule

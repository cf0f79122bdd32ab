// ----------------------------------------------------------------------------
// reconcile_scheduler.sv  Final frontier, queue fills and bank row release
// ----------------------------------------------------------------------------

module reconcile_scheduler #(
  parameter int CHUNK_DEPTH = 64
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             disp_valid,
  input  logic [15:0]      disp_seq,
  input  logic [13:0]      disp_len,
  input  logic             disp_file_start,
  input  logic [2:0]       disp_back_reach,

  input  logic [7:0]       refq_valid,
  input  logic [7:0][5:0]  refq_tag,
  input  logic [7:0][12:0] refq_dest,
  input  logic [7:0][8:0]  refq_length,
  input  logic [7:0][15:0] refq_distance,

  input  logic [7:0][15:0] chunk_seq,
  input  logic [7:0]       chunk_active,
  input  logic [7:0][10:0] chunk_written,
  input  logic [7:0]       chunk_final,
  output logic [7:0]       chunk_release,

  output logic [7:0]       fill_valid,
  output logic [7:0][9:0]  fill_addr,
  output logic [7:0][63:0] fill_data,
  output logic [7:0][7:0]  fill_mask,
  output logic [7:0]       fill_last,
  output logic [7:0]       fill_error,
  input  logic [7:0]       fill_credit,

  output logic [7:0]       read_valid,
  output logic [7:0][2:0]  read_bank,
  output logic [7:0][9:0]  read_addr,
  input  logic [7:0]       read_grant,
  input  logic [7:0]       response_valid,
  input  logic [7:0][63:0] response_data
);

  localparam int SLOT_BITS = $clog2(CHUNK_DEPTH);

  // --------------------------------------------------------------------------
  // Byte helpers
  // --------------------------------------------------------------------------

  // byte j of the result is byte (j - amount) mod 8 of the input
  function automatic logic [63:0] rotate_bytes(input logic [63:0] data, input logic [2:0] amount);
    logic [63:0] result;
    logic [2:0] source;
    for (int j = 0; j < 8; j++) begin
      source           = 3'(j) - amount;
      result[8*j +: 8] = data[8*source +: 8];
    end
    return result;
  endfunction

  // periodic expansion of the first period bytes
  function automatic logic [63:0] expand_period(input logic [63:0] data, input logic [2:0] period);
    logic [63:0] result;
    result = data;
    for (int d = 1; d < 8; d++) begin
      if (period == 3'(d)) begin
        for (int m = 0; m < 8; m++) begin
          result[8*m +: 8] = data[8*(m % d) +: 8];
        end
      end
    end
    return result;
  endfunction

  // the periodic stream eight bytes further on
  function automatic logic [63:0] advance_period(input logic [63:0] data, input logic [2:0] period);
    logic [63:0] result;
    result = data;
    for (int d = 1; d < 8; d++) begin
      if (period == 3'(d)) begin
        for (int m = 0; m < 8; m++) begin
          if (m + 8 % d <= 7) begin
            result[8*m +: 8] = data[8*(m + 8 % d) +: 8];
          end else begin
            result[8*m +: 8] = data[8*(m + 8 % d - d) +: 8];
          end
        end
      end
    end
    return result;
  endfunction

  function automatic logic later(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15] && difference != 16'd0;
  endfunction

  function automatic logic not_before(input logic [15:0] a, input logic [15:0] b);
    return later(a, b) || a == b;
  endfunction

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic             disp_valid_r;
  logic [15:0]      disp_seq_r;
  logic [13:0]      disp_len_r;
  logic             disp_file_start_r;
  logic [2:0]       disp_back_reach_r;

  logic [7:0]       refq_valid_r;
  logic [7:0][5:0]  refq_tag_r;
  logic [7:0][12:0] refq_dest_r;
  logic [7:0][8:0]  refq_length_r;
  logic [7:0][15:0] refq_distance_r;
  logic [7:0][15:0] chunk_seq_r;
  logic [7:0]       chunk_active_r;
  logic [7:0][10:0] chunk_written_r;
  logic [7:0]       chunk_final_r;
  logic [7:0]       fill_credit_r;
  logic [7:0]       response_valid_r;
  logic [7:0][63:0] response_data_r;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      disp_valid_r     <= 1'b0;
      refq_valid_r     <= '0;
      chunk_active_r   <= '0;
      chunk_final_r    <= '0;
      fill_credit_r    <= '0;
      response_valid_r <= '0;
    end else begin
      disp_valid_r     <= disp_valid;
      refq_valid_r     <= refq_valid;
      chunk_active_r   <= chunk_active;
      chunk_final_r    <= chunk_final;
      fill_credit_r    <= fill_credit;
      response_valid_r <= response_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    disp_seq_r        <= disp_seq;
    disp_len_r        <= disp_len;
    disp_file_start_r <= disp_file_start;
    disp_back_reach_r <= disp_back_reach;
    refq_tag_r        <= refq_tag;
    refq_dest_r       <= refq_dest;
    refq_length_r     <= refq_length;
    refq_distance_r   <= refq_distance;
    chunk_seq_r       <= chunk_seq;
    chunk_written_r   <= chunk_written;
    response_data_r   <= response_data;
  end

  // --------------------------------------------------------------------------
  // Chunk table, written in dispatch order
  // --------------------------------------------------------------------------

  logic [CHUNK_DEPTH-1:0][13:0] table_length;
  logic [CHUNK_DEPTH-1:0][2:0]  table_reach;

  logic        started;
  logic [15:0] last_seq;
  logic [15:0] zero_seq;
  logic [15:0] frontier;
  logic [2:0]  dispatch_reach;
  logic [15:0] zero_distance;
  logic [2:0]  reach_limit;

  assign zero_distance = disp_seq_r - zero_seq;
  assign reach_limit   = (disp_back_reach_r > 3'd5) ? 3'd5 : disp_back_reach_r;

  // a copy may not pass the file start or the first chunk after reset
  always_comb begin
    if (!started || disp_file_start_r || disp_back_reach_r == 3'd0) begin
      dispatch_reach = 3'd0;
    end else if (zero_distance < 16'(reach_limit)) begin
      dispatch_reach = zero_distance[2:0];
    end else begin
      dispatch_reach = reach_limit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (disp_valid_r) begin
      table_length[disp_seq_r[SLOT_BITS-1:0]] <= disp_len_r;
      table_reach[disp_seq_r[SLOT_BITS-1:0]]  <= dispatch_reach;
    end
  end

  // --------------------------------------------------------------------------
  // Final frontier and lengths behind it
  // --------------------------------------------------------------------------

  logic [7:0][2:0] outstanding_count;
  logic [15:0]     frontier_next;
  logic [2:0]      frontier_lane;
  logic            frontier_pending;
  logic            frontier_advance;
  logic [5:1][15:0] behind;
  logic [13:0]     advance_length;
  logic [2:0]      head_reach;

  assign frontier_next    = frontier + 16'd1;
  assign frontier_lane    = frontier_next[2:0];
  assign frontier_pending = started && last_seq != frontier;
  assign advance_length   = table_length[frontier_next[SLOT_BITS-1:0]];
  assign head_reach       = table_reach[frontier_next[SLOT_BITS-1:0]];

  always_comb begin
    frontier_advance = 1'b0;
    if (frontier_pending && chunk_active_r[frontier_lane]) begin
      if (later(chunk_seq_r[frontier_lane], frontier_next)) begin
        frontier_advance = 1'b1;
      end else if (chunk_seq_r[frontier_lane] == frontier_next && chunk_final_r[frontier_lane] &&
                   outstanding_count[frontier_lane] == 3'd0) begin
        frontier_advance = 1'b1;
      end
    end
  end

  logic [7:0][15:0] release_seq;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started  <= 1'b0;
      last_seq <= '0;
      zero_seq <= '0;
      frontier <= '0;
      behind   <= '0;
    end else begin
      if (disp_valid_r) begin
        last_seq <= disp_seq_r;
        if (!started || disp_file_start_r) begin
          zero_seq <= disp_seq_r;
        end
        if (!started) begin
          started  <= 1'b1;
          frontier <= disp_seq_r - 16'd1;
        end
      end

      if (frontier_advance) begin
        frontier  <= frontier_next;
        behind[1] <= 16'(advance_length);
        for (int k = 2; k <= 5; k++) begin
          behind[k] <= 16'(advance_length) + behind[k-1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row release, one lane a cycle
  // --------------------------------------------------------------------------

  logic [2:0]  release_turn;
  logic [2:0]  release_lane;
  logic [15:0] release_base;
  logic        release_check;
  logic        release_ready;

  always_comb begin
    logic [15:0] candidate;
    release_ready = started && not_before(frontier, release_base);
    for (int k = 1; k <= 5; k++) begin
      candidate = release_base + 16'(k);
      if (!not_before(frontier, candidate)) begin
        if (!not_before(last_seq, candidate)) begin
          release_ready = 1'b0;
        end else if (table_reach[candidate[SLOT_BITS-1:0]] >= 3'(k)) begin
          release_ready = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_turn  <= '0;
      release_check <= 1'b0;
      chunk_release <= '0;
    end else begin
      release_turn  <= release_turn + 3'd1;
      release_check <= started;
      chunk_release <= '0;
      if (release_check && release_ready) begin
        chunk_release[release_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    release_lane <= release_turn;
    release_base <= release_seq[release_turn];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_seq <= '0;
    end else if (disp_valid_r && !started) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [2:0] step;
        step               = 3'(lane) - disp_seq_r[2:0];
        release_seq[lane] <= disp_seq_r + 16'(step);
      end
    end else if (release_check && release_ready) begin
      release_seq[release_lane] <= release_base + 16'd8;
    end
  end

  // --------------------------------------------------------------------------
  // Fill engines, one per destination lane
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    LOCATE,
    PLACE,
    WAIT,
    RUN,
    ALIGN,
    EXPAND,
    GENERATE,
    FAIL,
    DONE
  } engine_state_t;

  for (genvar lane = 0; lane < 8; lane++) begin : engine

    engine_state_t state;

    // head entry
    logic [12:0] dest;
    logic [8:0]  length;
    logic [15:0] distance;
    logic [5:0]  tag;
    logic [15:0] chunk;
    logic        done_valid;
    logic [5:0]  done_tag;

    // copy plan
    logic [16:0] relative;
    logic [8:0]  period;
    logic [8:0]  total;
    logic        short_period;
    logic [9:0]  last_word;
    logic [2:0]  first_lane;
    logic [2:0]  second_lane;
    logic [12:0] source_start;
    logic [8:0]  piece_bytes;

    // read sequencer
    logic [8:0]  issued;
    logic [8:0]  position;
    logic [12:0] offset;
    logic        second_piece;
    logic [2:0]  source_lane;
    logic [2:0]  in_flight;

    // read tags
    logic [3:0][12:0] tag_dest;
    logic [3:0][2:0]  tag_rotate;
    logic [3:0][3:0]  tag_count;
    logic [3:0]       tag_final;
    logic [3:0]       tag_phase_end;
    logic [1:0]       tag_write;
    logic [1:0]       tag_read;

    // word assembly
    logic [63:0] word_data;
    logic [7:0]  word_mask;
    logic        tail_valid;
    logic [9:0]  tail_word;
    logic [63:0] pattern;

    // writes in flight
    logic [3:0][9:0] outstanding;
    logic [2:0]      credits_used;

    // ports
    logic        request_valid;
    logic [2:0]  request_bank;
    logic [9:0]  request_addr;
    logic        write_valid;
    logic [9:0]  write_addr;
    logic [63:0] write_data;
    logic [7:0]  write_mask;
    logic        write_last;
    logic        write_error;

    assign read_valid[lane]        = request_valid;
    assign read_bank[lane]         = request_bank;
    assign read_addr[lane]         = request_addr;
    assign fill_valid[lane]        = write_valid;
    assign fill_addr[lane]         = write_addr;
    assign fill_data[lane]         = write_data;
    assign fill_mask[lane]         = write_mask;
    assign fill_last[lane]         = write_last;
    assign fill_error[lane]        = write_error;
    assign outstanding_count[lane] = credits_used;

    // ------------------------------------------------------------------------
    // Plan of a new head
    // ------------------------------------------------------------------------

    logic [12:0] dest_end;
    assign dest_end = dest + 13'(length) - 13'd1;

    logic [5:0][16:0] reach_offset;
    logic [2:0]       reach_found;

    always_comb begin
      reach_offset[0] = relative;
      for (int k = 1; k <= 5; k++) begin
        reach_offset[k] = relative + 17'(behind[k]);
      end
      reach_found = 3'd0;
      for (int k = 5; k >= 1; k--) begin
        if (!reach_offset[k][16] && 3'(k) <= head_reach) begin
          reach_found = 3'(k);
        end
      end
    end

    logic [16:0] found_offset;
    logic [16:0] found_before;
    always_comb begin
      found_offset = relative;
      found_before = relative;
      for (int k = 1; k <= 5; k++) begin
        if (reach_found == 3'(k)) begin
          found_offset = reach_offset[k];
          found_before = reach_offset[k-1];
        end
      end
    end

    // source chunk found one cycle before the pieces are placed
    logic [2:0]  located;
    logic [16:0] located_offset;
    logic [16:0] piece_full;
    assign piece_full = 17'd0 - located_offset;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    logic [8:0] total_left;
    logic [8:0] period_left;
    logic [8:0] piece_left;
    logic [3:0] word_left;
    logic [3:0] read_count;
    logic       raw_hazard;
    logic       issue;
    logic       slot_free;
    logic       emit;
    logic [9:0] emit_word;

    always_comb begin
      total_left  = total - issued;
      period_left = period - position;
      piece_left  = second_piece ? period_left : piece_bytes - position;
      word_left   = 4'd8 - 4'(offset[2:0]);
      read_count  = word_left;
      if (piece_left < 9'(read_count)) read_count = piece_left[3:0];
      if (period_left < 9'(read_count)) read_count = period_left[3:0];
      if (total_left < 9'(read_count)) read_count = total_left[3:0];
    end

    always_comb begin
      raw_hazard = 1'b0;
      if (source_lane == 3'(lane)) begin
        for (int o = 0; o < 4; o++) begin
          if (3'(o) < outstanding_count[lane] && outstanding[o] == offset[12:3]) begin
            raw_hazard = 1'b1;
          end
        end
        if (emit && emit_word == offset[12:3]) begin
          raw_hazard = 1'b1;
        end
      end
    end

    assign slot_free = !request_valid || read_grant[lane];
    assign issue     = state == RUN && issued != total && slot_free && !raw_hazard &&
                       {1'b0, 3'd4 - outstanding_count[lane]} >= {1'b0, in_flight} + 4'd2;

    // ------------------------------------------------------------------------
    // Contribution into the destination word
    // ------------------------------------------------------------------------

    logic        contribute;
    logic [63:0] rotate_input;
    logic [2:0]  rotate_amount;
    logic [63:0] rotated;
    logic [12:0] contribute_dest;
    logic [3:0]  contribute_count;
    logic        contribute_final;
    logic        phase_end;
    logic [15:0] contribute_mask;
    logic [63:0] merged_data;
    logic [7:0]  merged_mask;
    logic        generate_step;
    logic [8:0]  generate_left;
    logic [3:0]  generate_count;

    assign generate_left  = length - issued;
    assign generate_count = (generate_left > 9'd8) ? 4'd8 : generate_left[3:0];
    assign generate_step  = state == GENERATE && !tail_valid && outstanding_count[lane] <= 3'd2;

    always_comb begin
      rotate_input     = response_data_r[lane];
      rotate_amount    = tag_rotate[tag_read];
      contribute       = response_valid_r[lane];
      contribute_dest  = tag_dest[tag_read];
      contribute_count = tag_count[tag_read];
      contribute_final = tag_final[tag_read];
      phase_end        = tag_phase_end[tag_read];
      if (state == ALIGN) begin
        rotate_input  = pattern;
        rotate_amount = 3'd0 - dest[2:0];
      end else if (state == GENERATE) begin
        rotate_input     = pattern;
        contribute       = generate_step;
        contribute_dest  = dest + 13'(issued);
        rotate_amount    = contribute_dest[2:0];
        contribute_count = generate_count;
        contribute_final = issued + 9'(generate_count) == length;
        phase_end        = 1'b0;
      end
      rotated         = rotate_bytes(rotate_input, rotate_amount);
      contribute_mask = (16'h00FF >> (4'd8 - contribute_count)) << contribute_dest[2:0];
      for (int j = 0; j < 8; j++) begin
        merged_data[8*j +: 8] = contribute_mask[j] ? rotated[8*j +: 8] : word_data[8*j +: 8];
      end
      merged_mask = word_mask | contribute_mask[7:0];
    end

    // ------------------------------------------------------------------------
    // Fill write selection
    // ------------------------------------------------------------------------

    logic [63:0] emit_data;
    logic [7:0]  emit_mask;
    logic        emit_last;
    logic        emit_error;

    always_comb begin
      emit       = 1'b0;
      emit_word  = contribute_dest[12:3];
      emit_data  = merged_data;
      emit_mask  = merged_mask;
      emit_last  = contribute_final && contribute_mask[15:8] == 8'd0;
      emit_error = 1'b0;
      if (tail_valid) begin
        emit      = outstanding_count[lane] != 3'd4;
        emit_word = tail_word;
        emit_data = word_data;
        emit_mask = word_mask;
        emit_last = 1'b1;
      end else if (state == FAIL) begin
        emit       = outstanding_count[lane] != 3'd4;
        emit_word  = dest[12:3];
        emit_mask  = 8'd0;
        emit_last  = 1'b1;
        emit_error = 1'b1;
      end else if (contribute && (contribute_mask[7] || contribute_final)) begin
        emit = 1'b1;
      end
    end

    // ------------------------------------------------------------------------
    // Engine control
    // ------------------------------------------------------------------------

    logic new_head;
    assign new_head = refq_valid_r[lane] && !(done_valid && refq_tag_r[lane] == done_tag);

    logic first_word_busy;
    always_comb begin
      first_word_busy = 1'b0;
      for (int o = 0; o < 4; o++) begin
        if (3'(o) < outstanding_count[lane] && outstanding[o] == dest[12:3]) begin
          first_word_busy = 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        state      <= IDLE;
        done_valid <= 1'b0;
        tail_valid <= 1'b0;
        in_flight  <= '0;
        tag_write  <= '0;
        tag_read   <= '0;
        word_mask  <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (new_head) begin
              state    <= PREPARE;
              dest     <= refq_dest_r[lane];
              length   <= refq_length_r[lane];
              distance <= refq_distance_r[lane];
              tag      <= refq_tag_r[lane];
              chunk    <= chunk_seq_r[lane];
            end
          end

          PREPARE: begin
            state     <= LOCATE;
            relative  <= {4'd0, dest} - {1'b0, distance};
            short_period     <= 16'(length) > distance && distance < 16'd8;
            period    <= (16'(length) > distance) ? distance[8:0] : length;
            total     <= (16'(length) > distance && distance < 16'd8) ? distance[8:0] : length;
            last_word <= dest_end[12:3];
          end

          LOCATE: begin
            if (!relative[16]) begin
              state        <= WAIT;
              first_lane   <= 3'(lane);
              second_lane  <= 3'(lane);
              source_start <= relative[12:0];
              piece_bytes  <= 9'h1FF;
            end else if (frontier_next == chunk) begin
              state          <= PLACE;
              located        <= reach_found;
              source_start   <= found_offset[12:0];
              located_offset <= found_before;
            end
          end

          PLACE: begin
            if (located == 3'd0) begin
              state <= FAIL;
            end else begin
              state       <= WAIT;
              first_lane  <= 3'(lane) - located;
              second_lane <= 3'(lane) - located + 3'd1;
              piece_bytes <= (piece_full >= 17'(period)) ? 9'h1FF : piece_full[8:0];
            end
          end

          WAIT: begin
            if (chunk_written_r[lane] > 11'(last_word) && !first_word_busy) begin
              state        <= RUN;
              issued       <= '0;
              position     <= '0;
              offset       <= source_start;
              second_piece <= 1'b0;
              source_lane  <= first_lane;
            end
          end

          RUN: begin
            if (issue) begin
              issued <= issued + 9'(read_count);
              if (position + 9'(read_count) == period) begin
                position     <= '0;
                offset       <= source_start;
                second_piece <= 1'b0;
                source_lane  <= first_lane;
              end else if (!second_piece && position + 9'(read_count) == piece_bytes) begin
                position     <= position + 9'(read_count);
                offset       <= '0;
                second_piece <= 1'b1;
                source_lane  <= second_lane;
              end else begin
                position <= position + 9'(read_count);
                offset   <= offset + 13'(read_count);
              end
            end
            if (response_valid_r[lane] && phase_end) begin
              state <= ALIGN;
            end
          end

          ALIGN: begin
            state   <= EXPAND;
            pattern <= rotated;
          end

          EXPAND: begin
            state   <= GENERATE;
            pattern <= expand_period(pattern, distance[2:0]);
            issued  <= distance[8:0];
          end

          GENERATE: begin
            if (generate_step) begin
              issued  <= issued + 9'(generate_count);
              pattern <= advance_period(pattern, distance[2:0]);
            end
          end

          FAIL: begin
          end

          DONE: begin
            state <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase

        // last write of the entry
        if (emit && emit_last) begin
          state      <= DONE;
          done_valid <= 1'b1;
          done_tag   <= tag;
        end

        // tail of a final contribution that crosses a word
        if (emit && tail_valid) begin
          tail_valid <= 1'b0;
          word_mask  <= '0;
        end else if (state == WAIT) begin
          word_mask <= '0;
        end else if (contribute && state != ALIGN) begin
          if (contribute_mask[7] || contribute_final) begin
            word_data <= rotated;
            word_mask <= contribute_mask[7] ? contribute_mask[15:8] : 8'd0;
            if (contribute_final && contribute_mask[15:8] != 8'd0) begin
              tail_valid <= 1'b1;
              tail_word  <= contribute_dest[12:3] + 10'd1;
            end
          end else begin
            word_data <= merged_data;
            word_mask <= merged_mask;
          end
        end

        // first period, held in the pattern register until aligned
        if (response_valid_r[lane] && short_period && state == RUN) begin
          for (int j = 0; j < 8; j++) begin
            if (contribute_mask[j] || contribute_mask[j+8]) begin
              pattern[8*j +: 8] <= rotated[8*j +: 8];
            end
          end
        end

        // read tags
        if (issue) begin
          tag_dest[tag_write]      <= dest + 13'(issued);
          tag_rotate[tag_write]    <= dest[2:0] + issued[2:0] - offset[2:0];
          tag_count[tag_write]     <= read_count;
          tag_final[tag_write]     <= !short_period && issued + 9'(read_count) == total;
          tag_phase_end[tag_write] <= short_period && issued + 9'(read_count) == total;
          tag_write                <= tag_write + 2'd1;
        end
        if (response_valid_r[lane]) begin
          tag_read <= tag_read + 2'd1;
        end
        in_flight <= in_flight + 3'(issue) - 3'(response_valid_r[lane]);
      end
    end

    // ------------------------------------------------------------------------
    // Read request register
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        request_valid <= 1'b0;
      end else if (issue) begin
        request_valid <= 1'b1;
      end else if (read_grant[lane]) begin
        request_valid <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (issue) begin
        request_bank <= source_lane;
        request_addr <= offset[12:3];
      end
    end

    // ------------------------------------------------------------------------
    // Fill port and credits
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        write_valid  <= 1'b0;
        credits_used <= '0;
      end else begin
        write_valid  <= emit;
        credits_used <= credits_used + 3'(emit) - 3'(fill_credit_r[lane]);
      end
    end

    always_ff @(posedge core_clk) begin
      write_addr  <= emit_word;
      write_data  <= emit_data;
      write_mask  <= emit_mask;
      write_last  <= emit_last;
      write_error <= emit_error;
    end

    // credits return in write order
    always_ff @(posedge core_clk) begin
      if (fill_credit_r[lane]) begin
        for (int o = 0; o < 3; o++) begin
          outstanding[o] <= outstanding[o+1];
        end
      end
      if (emit) begin
        outstanding[2'(credits_used - 3'(fill_credit_r[lane]))] <= emit_word;
      end
    end

  end

endmodule

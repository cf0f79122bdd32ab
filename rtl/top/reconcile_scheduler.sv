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

  import carry_tree::*;

  localparam int SLOT_BITS = $clog2(CHUNK_DEPTH);

  // Cycles from a granted read to its word in the response register
  localparam int READ_LATENCY = 8;

  // ==========================================================================
  // Carry trees
  // ==========================================================================
  // Synthesis turns every sum into a ripple chain of adder cells, which takes
  // most of a cycle at 16 bits once placed. Comparisons are therefore written
  // as carry trees without a sum, and increments keep their carry mask in a
  // register, so that only the XOR follows it.

  // {a - b < 8, (a - b)[2:0]} in modulo 2^16 order, the upper bits of a
  // compared with those of b and of b + 8
  function automatic logic [3:0] close_after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] mask;
    logic        borrow;
    logic        close;
    mask   = step_mask({b[15:3], 3'b111});
    borrow = a[2:0] < b[2:0];
    close  = borrow ? (a[15:3] ^ b[15:3]) == mask[15:3] : a[15:3] == b[15:3];
    return {close, a[2:0] - b[2:0]};
  endfunction

  // a after b in modulo 2^16 order
  function automatic logic later(input logic [15:0] a, input logic [15:0] b);
    logic borrow;
    borrow = below({1'b0, a[14:0]}, {1'b0, b[14:0]});
    return a != b && (a[15] ^ b[15]) == borrow;
  endfunction

  // unsigned a + b >= c, the carry out of a + b + ~c + 1 after a carry-save step
  function automatic logic reaches(input logic [16:0] a, input logic [16:0] b,
                                   input logic [16:0] c);
    logic [16:0] total;
    logic [17:0] carries;
    logic [31:0] make;
    logic [31:0] pass;
    total   = a ^ b ^ ~c;
    carries = {(a & b) | (a & ~c) | (b & ~c), 1'b1};
    make    = {15'd0, total & carries[16:0]};
    pass    = {15'h7fff, total | carries[16:0]};
    for (int step = 1; step < 32; step = 2 * step) begin
      for (int index = 0; index < 32; index += 2 * step) begin
        make[index] = make[index+step] | (pass[index+step] & make[index]);
        pass[index] = pass[index+step] & pass[index];
      end
    end
    return carries[17] | make[0];
  endfunction

  // table reads as binary select trees
  function automatic logic [13:0] length_at(input logic [CHUNK_DEPTH-1:0][13:0] entries,
                                            input logic [SLOT_BITS-1:0] slot);
    logic [CHUNK_DEPTH-1:0][13:0] node;
    node = entries;
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int index = 0; index < (CHUNK_DEPTH >> (level + 1)); index++) begin
        node[index] = slot[level] ? node[2*index+1] : node[2*index];
      end
    end
    return node[0];
  endfunction

  function automatic logic [2:0] reach_at(input logic [CHUNK_DEPTH-1:0][2:0] entries,
                                          input logic [SLOT_BITS-1:0] slot);
    logic [CHUNK_DEPTH-1:0][2:0] node;
    node = entries;
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int index = 0; index < (CHUNK_DEPTH >> (level + 1)); index++) begin
        node[index] = slot[level] ? node[2*index+1] : node[2*index];
      end
    end
    return node[0];
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // Only the lane of the oldest chunk that is not final can be filled, so its
  // signals are selected before the spine register. The select is a delayed
  // copy of the frontier's lane that drives nothing else, and the three cycles
  // after a frontier change are skipped.

  logic [2:0]  active_lane;
  logic [2:0]  select_lane;
  logic [1:0]  settle_count;
  logic        settle;
  logic [15:0] frontier_next;

  assign active_lane = frontier_next[2:0];
  assign settle      = settle_count != 2'd0;

  always_ff @(posedge core_clk) begin
    select_lane <= active_lane;
  end

  logic             disp_valid_r;
  logic [15:0]      disp_seq_r;
  logic [15:0]      disp_mask;
  logic [13:0]      disp_len_r;
  logic             disp_file_start_r;
  logic [2:0]       disp_back_reach_r;

  logic        refq_valid_r;
  logic [5:0]  refq_tag_r;
  logic [12:0] refq_dest_r;
  logic [8:0]  refq_length_r;
  logic [15:0] refq_distance_r;
  logic [15:0] chunk_seq_r;
  logic        chunk_active_r;
  logic [10:0] chunk_written_r;
  logic        chunk_final_r;
  logic        fill_credit_r;
  logic [63:0] response_data_r;

  // lane signals, bundled and selected by a binary tree
  localparam int BUNDLE = 1 + 6 + 13 + 9 + 16 + 16 + 1 + 11 + 1 + 1 + 1 + 64;

  logic [7:0][BUNDLE-1:0] lane_bundle;
  logic [BUNDLE-1:0]      selected;

  always_comb begin
    logic [7:0][BUNDLE-1:0] node;
    for (int lane = 0; lane < 8; lane++) begin
      lane_bundle[lane] = {refq_valid[lane], refq_tag[lane], refq_dest[lane], refq_length[lane],
                           refq_distance[lane], chunk_seq[lane], chunk_active[lane],
                           chunk_written[lane], chunk_final[lane], fill_credit[lane],
                           response_valid[lane], response_data[lane]};
    end
    node = lane_bundle;
    for (int level = 0; level < 3; level++) begin
      for (int index = 0; index < (8 >> (level + 1)); index++) begin
        node[index] = select_lane[level] ? node[2*index+1] : node[2*index];
      end
    end
    selected = node[0];
  end

  logic        valid_selected;
  logic [5:0]  tag_selected;
  logic [12:0] dest_selected;
  logic [8:0]  length_selected;
  logic [15:0] distance_selected;
  logic [15:0] seq_selected;
  logic        active_selected;
  logic [10:0] written_selected;
  logic        final_selected;
  logic        credit_selected;
  logic        response_selected;
  logic [63:0] data_selected;

  assign {valid_selected, tag_selected, dest_selected, length_selected, distance_selected,
          seq_selected, active_selected, written_selected, final_selected, credit_selected,
          response_selected, data_selected} = selected;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      disp_valid_r   <= 1'b0;
      refq_valid_r   <= 1'b0;
      chunk_active_r <= 1'b0;
      chunk_final_r  <= 1'b0;
      fill_credit_r  <= 1'b0;
    end else begin
      disp_valid_r   <= disp_valid;
      refq_valid_r   <= valid_selected;
      chunk_active_r <= active_selected;
      chunk_final_r  <= final_selected;
      fill_credit_r  <= credit_selected;
    end
  end

  always_ff @(posedge core_clk) begin
    disp_seq_r        <= disp_seq;
    disp_mask         <= step_mask(disp_seq);
    disp_len_r        <= disp_len;
    disp_file_start_r <= disp_file_start;
    disp_back_reach_r <= disp_back_reach;
    refq_tag_r        <= tag_selected;
    refq_dest_r       <= dest_selected;
    refq_length_r     <= length_selected;
    refq_distance_r   <= distance_selected;
    chunk_seq_r       <= seq_selected;
    chunk_written_r   <= written_selected;
    if (response_selected) begin
      response_data_r <= data_selected;
    end
  end

  // ==========================================================================
  // Chunk table, written in dispatch order
  // ==========================================================================
  // The reach is cut at the file start, the first chunk after reset and the
  // last chunk with back_reach 0.

  logic [CHUNK_DEPTH-1:0][13:0] table_length;
  logic [CHUNK_DEPTH-1:0][2:0]  table_reach;

  logic        started;
  logic [15:0] dispatch_end;
  logic [15:0] zero_seq;
  logic [2:0]  dispatch_reach;
  logic        zero_moved;
  logic [3:0]  distance_kept;
  logic [3:0]  distance_moved;
  logic [3:0]  zero_distance;
  logic [2:0]  reach_limit;

  // distance of the registered dispatch from the zero seq, taken a cycle
  // early against both the zero seq and the one this cycle's dispatch sets
  always_ff @(posedge core_clk) begin
    zero_moved     <= disp_valid_r && (!started || disp_file_start_r);
    distance_kept  <= close_after(disp_seq, zero_seq);
    distance_moved <= close_after(disp_seq, disp_seq_r);
  end

  assign zero_distance = zero_moved ? distance_moved : distance_kept;

  assign reach_limit   = (disp_back_reach_r > 3'd5) ? 3'd5 : disp_back_reach_r;

  always_comb begin
    if (!started || disp_file_start_r || disp_back_reach_r == 3'd0) begin
      dispatch_reach = 3'd0;
    end else if (zero_distance[3] && zero_distance[2:0] < reach_limit) begin
      dispatch_reach = zero_distance[2:0];
    end else begin
      dispatch_reach = reach_limit;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < CHUNK_DEPTH; slot++) begin
      if (disp_valid_r && disp_seq_r[SLOT_BITS-1:0] == SLOT_BITS'(slot)) begin
        table_length[slot] <= disp_len_r;
        table_reach[slot]  <= dispatch_reach;
      end
    end
  end

  // ==========================================================================
  // Final frontier
  // ==========================================================================
  // frontier_next is the oldest chunk that is not final, and reach_span[k]
  // holds the bytes of the k chunks before it. back_piece[k] holds the low
  // 9 bits of the k-th chunk's own length, less one. Everything the advance
  // uses is registered from the frontier, the table or the lane registers,
  // and is current once the frontier has held for three cycles and the
  // frontier chunk has been dispatched for three. The next spans are summed
  // over two cycles, the low byte first.

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SEARCH,
    WAIT,
    RUN,
    FAIL
  } engine_state_t;

  engine_state_t state;

  logic [2:0]           credits_reserved;
  logic                 frontier_advance;

  logic [15:0]          frontier_mask;
  logic [2:0]           dispatch_age;
  logic                 frontier_dispatched;
  logic [13:0]          frontier_length;
  logic [2:0]           head_reach;
  logic                 lane_active;
  logic                 lane_current;
  logic                 lane_later;
  logic                 lane_final;
  logic [5:1][15:0]     reach_span;
  logic [4:1][8:0]      back_piece;
  logic [5:2][8:0]      span_low;
  logic [5:2][15:0]     span_next;

  always_ff @(posedge core_clk) begin
    frontier_mask       <= step_mask(frontier_next);
    dispatch_age        <= {dispatch_age[1:0], frontier_next != dispatch_end};
    frontier_length     <= length_at(table_length, frontier_next[SLOT_BITS-1:0]);
    head_reach          <= reach_at(table_reach, frontier_next[SLOT_BITS-1:0]);
    lane_active         <= chunk_active_r;
    lane_current        <= chunk_seq_r == frontier_next;
    lane_later          <= later(chunk_seq_r, frontier_next);
    lane_final          <= chunk_final_r;
    for (int back = 2; back <= 5; back++) begin
      span_low[back]  <= 9'(reach_span[back-1][7:0]) + 9'(frontier_length[7:0]);
      span_next[back] <= {reach_span[back-1][15:8] + 8'(frontier_length[13:8]) +
                          8'(span_low[back][8]), span_low[back][7:0]};
    end
  end

  assign frontier_dispatched = dispatch_age[2];

  assign frontier_advance = started && !settle && frontier_dispatched && lane_active &&
                            state == IDLE && credits_reserved == 3'd0 &&
                            (lane_later || (lane_current && lane_final));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started       <= 1'b0;
      dispatch_end  <= '0;
      zero_seq      <= '0;
      frontier_next <= '0;
      settle_count  <= '0;
    end else begin
      if (settle) begin
        settle_count <= settle_count - 2'd1;
      end

      if (disp_valid_r) begin
        dispatch_end <= disp_seq_r ^ disp_mask;
        if (!started || disp_file_start_r) begin
          zero_seq <= disp_seq_r;
        end
        if (!started) begin
          started       <= 1'b1;
          frontier_next <= disp_seq_r;
          settle_count  <= 2'd3;
        end
      end

      if (frontier_advance) begin
        frontier_next <= frontier_next ^ frontier_mask;
        settle_count  <= 2'd3;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (frontier_advance) begin
      reach_span[1] <= 16'(frontier_length);
      back_piece[1] <= frontier_length[8:0] - 9'd1;
      for (int back = 2; back <= 5; back++) begin
        reach_span[back] <= span_next[back];
      end
      for (int back = 2; back <= 4; back++) begin
        back_piece[back] <= back_piece[back-1];
      end
    end
  end

  // ==========================================================================
  // Row release, in chunk order
  // ==========================================================================
  // Chunk release_seq is released once it is final and each of the five
  // chunks after it is final or dispatched without reaching it. One of the
  // five is checked every two cycles. The comparisons and the increment masks
  // are registered in the first cycle, and the step moves in the second. A
  // failed check starts again. The frontier and the dispatch end only move
  // forward, so a pass seen one cycle late still holds.

  logic [15:0] release_seq;
  logic [15:0] release_later;
  logic [2:0]  release_step;
  logic        release_judge;
  logic [2:0]  later_reach;

  logic        seq_final;
  logic        later_final;
  logic        later_dispatched;
  logic        reach_short;
  logic [15:0] seq_mask;
  logic [15:0] seq_two_mask;
  logic [15:0] later_mask;
  logic [15:0] seq_plus_one;
  logic [15:0] seq_plus_two;
  logic [15:0] later_plus_one;
  logic        step_pass;

  assign later_reach    = reach_at(table_reach, release_later[SLOT_BITS-1:0]);
  assign step_pass      = seq_final && (later_final || (later_dispatched && reach_short));
  assign seq_plus_one   = release_seq ^ seq_mask;
  assign seq_plus_two   = release_seq ^ {seq_two_mask[15:1], 1'b0};
  assign later_plus_one = release_later ^ later_mask;

  // comparison stage
  always_ff @(posedge core_clk) begin
    seq_final        <= later(frontier_next, release_seq);
    later_final      <= later(frontier_next, release_later);
    later_dispatched <= later(dispatch_end, release_later);
    reach_short      <= later_reach < release_step;
    seq_mask         <= step_mask(release_seq);
    seq_two_mask     <= step_mask({release_seq[15:1], 1'b1});
    later_mask       <= step_mask(release_later);
  end

  // step stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_seq   <= '0;
      release_later <= 16'd1;
      release_step  <= 3'd1;
      release_judge <= 1'b0;
      chunk_release <= '0;
    end else begin
      release_judge <= !release_judge;
      chunk_release <= '0;
      if (disp_valid_r && !started) begin
        release_seq   <= disp_seq_r;
        release_later <= disp_seq_r ^ disp_mask;
        release_judge <= 1'b0;
      end else if (started && release_judge) begin
        if (!step_pass) begin
          release_later <= seq_plus_one;
          release_step  <= 3'd1;
        end else if (release_step == 3'd5) begin
          chunk_release[release_seq[2:0]] <= 1'b1;
          release_seq   <= seq_plus_one;
          release_later <= seq_plus_two;
          release_step  <= 3'd1;
        end else begin
          release_later <= later_plus_one;
          release_step  <= release_step + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Fill engine, shared by the lanes
  // ==========================================================================
  // One byte a cycle. A read is issued only for a byte whose source word
  // differs from the word read last, and bytes taken from that word again
  // pass through the same delay as a read.

  // --------------------------------------------------------------------------
  // Head entry
  // --------------------------------------------------------------------------

  logic        done_valid;
  logic [5:0]  done_tag;
  logic        new_head;
  logic [8:0]  copy_period;

  assign new_head = refq_valid_r && !(done_valid && refq_tag_r == done_tag);

  // --------------------------------------------------------------------------
  // Source chunk
  // --------------------------------------------------------------------------
  // Taken every cycle from the head registers for the chunk k before the
  // frontier: back_before[k] marks a source before its start, and
  // back_near[k] one at most 512 bytes before its start. The source lies in
  // the nearest chunk that it is not before. Its offset there is the low
  // bits of source_base plus the bytes of the chunks between.

  logic [5:0][15:0] back_span;
  logic [13:0]      dest_near;
  logic [5:0]       back_before;
  logic [4:0]       back_near;
  logic [12:0]      source_base;

  logic             source_found;
  logic [2:0]       source_back;
  logic             source_bounded;
  logic [12:0]      source_span;
  logic [8:0]       source_span_before;

  assign back_span = {reach_span, 16'd0};
  assign dest_near = 14'(refq_dest_r) + 14'd512;

  always_ff @(posedge core_clk) begin
    source_base <= refq_dest_r - refq_distance_r[12:0];
    for (int back = 0; back <= 5; back++) begin
      back_before[back] <= !reaches(17'(refq_dest_r), 17'(back_span[back]), 17'(refq_distance_r));
    end
    for (int back = 0; back <= 4; back++) begin
      back_near[back] <= reaches(17'(dest_near), 17'(back_span[back]), 17'(refq_distance_r));
    end
  end

  always_comb begin
    source_found       = 1'b0;
    source_back        = 3'd0;
    source_bounded     = 1'b0;
    source_span        = '0;
    source_span_before = '0;
    for (int back = 5; back >= 1; back--) begin
      if (!back_before[back]) begin
        source_found       = 1'b1;
        source_back        = 3'(back);
        source_bounded     = back_near[back-1];
        source_span        = back_span[back][12:0];
        source_span_before = back_span[back-1][8:0];
      end
    end
    if (!back_before[0]) begin
      source_found   = 1'b1;
      source_back    = 3'd0;
      source_bounded = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  // A source range is read one piece a chunk, from the chunk where it starts
  // through each later chunk that it reaches, up to the copying chunk.
  // piece_back counts the piece's chunk back from the frontier, piece_bounded
  // marks a piece whose chunk can end within the period, and piece_left
  // counts its bytes less one. The next chunk's bound and length are selected
  // by piece_back from registers, so a piece change adds no arithmetic.

  logic [2:0]  start_lane;
  logic [2:0]  start_back;
  logic [12:0] start_offset;
  logic        start_bounded;
  logic [8:0]  start_piece;
  logic [12:0] start_span;
  logic [8:0]  start_span_before;

  logic [2:0]  source_lane;
  logic [12:0] source_offset;
  logic [2:0]  piece_back;
  logic        piece_bounded;
  logic [8:0]  piece_left;
  logic        next_bounded;
  logic [8:0]  next_left;
  logic [8:0]  period_left;
  logic [8:0]  issue_left;
  logic [2:0]  issue_byte;

  logic        last_read_valid;
  logic [2:0]  last_read_lane;
  logic [9:0]  last_read_word;

  logic        request_valid;
  logic [2:0]  request_bank;
  logic [9:0]  request_addr;
  logic [2:0]  request_byte;
  logic        request_final;

  logic [2:0]       written_count;
  logic [3:0][9:0]  written_words;

  logic reuse;
  logic emits;
  logic raw_hazard;
  logic issue;
  logic slot_free;
  logic granted;

  // bound and length of the chunk after the piece's own
  always_comb begin
    next_bounded = 1'b0;
    next_left    = back_piece[1];
    for (int back = 2; back <= 5; back++) begin
      if (piece_back == 3'(back)) begin
        next_bounded = back_near[back-2];
        next_left    = back_piece[back-1];
      end
    end
  end

  always_comb begin
    raw_hazard = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(slot) < written_count && written_words[slot] == source_offset[12:3]) begin
        raw_hazard = 1'b1;
      end
    end
    if (source_lane != active_lane) begin
      raw_hazard = 1'b0;
    end
  end

  assign reuse     = last_read_valid && last_read_lane == source_lane &&
                     last_read_word == source_offset[12:3];
  assign emits     = issue_byte == 3'd7 || issue_left == 9'd1;
  assign granted   = request_valid && read_grant[active_lane];
  assign slot_free = !request_valid || read_grant[active_lane];
  assign issue     = state == RUN && issue_left != 9'd0 &&
                     (!emits || credits_reserved != 3'd4) &&
                     (reuse ? !request_valid : (slot_free && !raw_hazard));

  // --------------------------------------------------------------------------
  // Byte delay matching the read latency
  // --------------------------------------------------------------------------

  logic [READ_LATENCY-1:0] delay_valid;
  logic [READ_LATENCY-1:0] delay_final;
  logic [READ_LATENCY-1:0][2:0] delay_byte;
  logic                    take_valid;
  logic                    take_final;
  logic [2:0]              take_byte;

  always_comb begin
    take_valid = granted;
    take_final = request_final;
    take_byte  = request_byte;
    if (issue && reuse) begin
      take_valid = 1'b1;
      take_final = issue_left == 9'd1;
      take_byte  = source_offset[2:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[READ_LATENCY-2:0], take_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    delay_final <= {delay_final[READ_LATENCY-2:0], take_final};
    delay_byte  <= {delay_byte[READ_LATENCY-2:0], take_byte};
  end

  // --------------------------------------------------------------------------
  // Word assembly in the fill port registers
  // --------------------------------------------------------------------------

  logic        arrive;
  logic        arrive_final;
  logic [7:0]  arrive_data;
  logic [12:0] fill_position;
  logic        fresh;
  logic        emit;
  logic        fail_emit;

  logic        write_valid;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic [7:0]  write_mask;
  logic        write_last;
  logic        write_error;

  assign arrive       = delay_valid[READ_LATENCY-1];
  assign arrive_final = delay_final[READ_LATENCY-1];
  assign arrive_data  = response_data_r[8*delay_byte[READ_LATENCY-1] +: 8];
  assign emit         = arrive && (fill_position[2:0] == 3'd7 || arrive_final);
  assign fail_emit    = state == FAIL && credits_reserved != 3'd4;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= emit || fail_emit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (arrive) begin
      write_addr  <= fill_position[12:3];
      write_last  <= arrive_final;
      write_error <= 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (fill_position[2:0] == 3'(lane)) begin
          write_data[8*lane +: 8] <= arrive_data;
          write_mask[lane]        <= 1'b1;
        end else if (fresh) begin
          write_mask[lane] <= 1'b0;
        end
      end
    end else if (fail_emit) begin
      write_addr  <= refq_dest_r[12:3];
      write_last  <= 1'b1;
      write_error <= 1'b1;
      write_mask  <= '0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : port
    assign fill_valid[lane] = write_valid && active_lane == 3'(lane);
    assign fill_addr[lane]  = write_addr;
    assign fill_data[lane]  = write_data;
    assign fill_mask[lane]  = write_mask;
    assign fill_last[lane]  = write_last;
    assign fill_error[lane] = write_error;
    assign read_valid[lane] = request_valid && active_lane == 3'(lane);
    assign read_bank[lane]  = request_bank;
    assign read_addr[lane]  = request_addr;
  end

  // --------------------------------------------------------------------------
  // Engine control
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state      <= IDLE;
      done_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!settle && !frontier_advance && new_head && chunk_active_r &&
              chunk_seq_r == frontier_next) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          start_lane        <= active_lane - source_back;
          start_back        <= source_back;
          start_offset      <= source_base;
          start_bounded     <= source_bounded;
          start_span        <= source_span;
          start_span_before <= source_span_before;
          copy_period       <= below(refq_distance_r, 16'(refq_length_r)) ?
                               refq_distance_r[8:0] : refq_length_r;
          if (!source_found || source_back > head_reach) begin
            state <= FAIL;
          end else if (source_back != 3'd0) begin
            state <= SEARCH;
          end else begin
            state <= WAIT;
          end
        end

        // start_piece is the bytes left in the source chunk, less one
        SEARCH: begin
          start_offset <= source_base + start_span;
          start_piece  <= ~(source_base[8:0] + start_span_before);
          state        <= WAIT;
        end

        WAIT: begin
          if (!reaches(17'(refq_dest_r), 17'(refq_length_r),
                       17'({chunk_written_r, 3'b001}))) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (emit && arrive_final) begin
            state <= IDLE;
          end
        end

        FAIL: begin
          if (fail_emit) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if ((emit && arrive_final) || fail_emit) begin
        done_valid <= 1'b1;
        done_tag   <= refq_tag_r;
      end
      if (frontier_advance) begin
        done_valid <= 1'b0;
      end
    end
  end

  // source walk
  always_ff @(posedge core_clk) begin
    if (state == WAIT) begin
      source_lane     <= start_lane;
      source_offset   <= start_offset;
      piece_back      <= start_back;
      piece_bounded   <= start_bounded;
      piece_left      <= start_piece;
      period_left     <= copy_period;
      issue_left      <= refq_length_r;
      issue_byte      <= refq_dest_r[2:0];
      last_read_valid <= 1'b0;
    end else if (issue) begin
      issue_left <= issue_left - 9'd1;
      issue_byte <= issue_byte + 3'd1;
      if (period_left == 9'd1) begin
        source_lane   <= start_lane;
        source_offset <= start_offset;
        piece_back    <= start_back;
        piece_bounded <= start_bounded;
        piece_left    <= start_piece;
        period_left   <= copy_period;
      end else if (piece_bounded && piece_left == 9'd0) begin
        source_lane   <= source_lane + 3'd1;
        source_offset <= '0;
        piece_back    <= piece_back - 3'd1;
        piece_bounded <= next_bounded;
        piece_left    <= next_left;
        period_left   <= period_left - 9'd1;
      end else begin
        source_offset <= source_offset + 13'd1;
        piece_left    <= piece_left - 9'd1;
        period_left   <= period_left - 9'd1;
      end
      if (!reuse) begin
        last_read_valid <= 1'b1;
        last_read_lane  <= source_lane;
        last_read_word  <= source_offset[12:3];
      end
    end
  end

  // read request register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else if (issue && !reuse) begin
      request_valid <= 1'b1;
    end else if (granted) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue && !reuse) begin
      request_bank  <= source_lane;
      request_addr  <= source_offset[12:3];
      request_byte  <= source_offset[2:0];
      request_final <= issue_left == 9'd1;
    end
  end

  // destination position of the next arriving byte
  always_ff @(posedge core_clk) begin
    if (state == WAIT) begin
      fill_position <= refq_dest_r;
      fresh         <= 1'b1;
    end else if (arrive) begin
      fill_position <= fill_position + 13'd1;
      fresh         <= emit;
    end
  end

  // --------------------------------------------------------------------------
  // Fill credits and writes in flight
  // --------------------------------------------------------------------------
  // A credit is reserved when the byte that completes a word is issued, so an
  // arriving byte never waits. Credits return in write order.

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_reserved <= '0;
      written_count    <= '0;
    end else begin
      credits_reserved <= credits_reserved + 3'(issue && emits) + 3'(fail_emit) - 3'(fill_credit_r);
      written_count    <= written_count + 3'(emit || fail_emit) - 3'(fill_credit_r);
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_credit_r) begin
      for (int slot = 0; slot < 3; slot++) begin
        written_words[slot] <= written_words[slot+1];
      end
    end
    if (emit) begin
      written_words[2'(written_count - 3'(fill_credit_r))] <= fill_position[12:3];
    end
  end

endmodule

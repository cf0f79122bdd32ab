// ----------------------------------------------------------------------------
// match_copier.sv  Token word assembly and copy into the window
// ----------------------------------------------------------------------------
module match_copier (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [13:0] start_len,
  input  logic        start_file,
  input  logic [2:0]  start_reach,

  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic [1:0]  tok_kind,
  input  logic [15:0] tok_lit,
  input  logic [8:0]  tok_length,
  input  logic [15:0] tok_distance,
  input  logic [1:0]  tok_error,

  output logic        queue_push,
  output logic [12:0] queue_dest,
  output logic [13:0] queue_end,
  output logic [15:0] queue_distance,
  input  logic        queue_full,
  output logic [12:0] check_start,
  output logic [13:0] check_end,
  input  logic        check_overlap,

  input  logic [10:0] write_limit,

  output logic        copy_read_high,
  output logic [9:0]  copy_addr_high,
  input  logic        copy_grant_high,
  input  logic [63:0] copy_data_high,
  output logic        copy_read_low,
  output logic [9:0]  copy_addr_low,
  input  logic        copy_grant_low,
  input  logic [63:0] copy_data_low,
  output logic        copy_write,
  output logic [9:0]  copy_write_addr,
  output logic [63:0] copy_write_data,
  input  logic        copy_write_grant,

  input  logic        fill_write,
  input  logic [9:0]  fill_write_addr,
  input  logic [63:0] fill_write_data,

  output logic [10:0] written_words,
  output logic [13:0] written_bytes,
  output logic        decoded,
  output logic        index_error,
  output logic [1:0]  end_error
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_PAIR    = 2'd1;
  localparam logic [1:0] KIND_COPY    = 2'd2;
  localparam logic [1:0] KIND_END     = 2'd3;

  localparam logic [1:0] FROM_BANK    = 2'd0;
  localparam logic [1:0] FROM_BUFFER  = 2'd1;
  localparam logic [1:0] FROM_HELD    = 2'd2;

  localparam int BUFFER_DEPTH = 4;

  // Window byte (0..15 over the last and part-built words) that repeats
  // into byte byte_index of a copy with distance below 8
  function automatic logic [3:0] pattern_index(input int offset, input int distance, input int byte_index);
    int phase;
    phase = (byte_index - offset) % distance;
    if (phase < 0) begin
      phase = phase + distance;
    end
    return 4'(8 + offset - distance + phase);
  endfunction

  // ==========================================================================
  // Chunk parameters
  // ==========================================================================
  logic       chunk_open;
  logic       chunk_file_start;
  logic [2:0] chunk_reach;

  // ==========================================================================
  // Token intake
  // ==========================================================================
  logic [13:0] accept_pos;
  logic [13:0] accept_room;
  logic [13:0] accept_end;
  logic [8:0]  token_bytes;
  logic [8:0]  token_take;
  logic [14:0] room_left;
  logic [13:0] pos_after;
  logic        room_short;
  logic        token_accept;
  logic        token_keep;

  // Literals and the copy distance share one field
  logic [1:0]  fifo_kind    [2];
  logic [15:0] fifo_payload [2];
  logic [8:0]  fifo_bytes   [2];
  logic [1:0]  fifo_error   [2];
  logic [13:0] fifo_pos     [2];
  logic        fifo_head;
  logic        fifo_tail;
  logic [1:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;

  always_comb begin
    case (tok_kind)
      KIND_LITERAL: token_bytes = 9'd1;
      KIND_PAIR:    token_bytes = 9'd2;
      KIND_COPY:    token_bytes = tok_length;
      default:      token_bytes = 9'd0;
    endcase
  end

  // Bytes past the chunk length are dropped, so the window never wraps
  // The position add and the room subtract run side by side, and the
  // borrow of the subtract selects the clamped result. A clamped token ends
  // at the chunk's end, because position plus room stays equal to it.
  assign room_left    = {1'b0, accept_room} - {6'd0, token_bytes};
  assign room_short   = room_left[14];
  assign pos_after    = accept_pos + {5'd0, token_bytes};
  assign token_take   = room_short ? accept_room[8:0] : token_bytes;
  assign tok_ready    = chunk_open && (fifo_count != 2'd2);
  assign token_accept = tok_valid && tok_ready;
  assign token_keep   = ((accept_room != 14'd0) && (token_bytes != 9'd0)) || (tok_kind == KIND_END);
  assign fifo_push    = token_accept && token_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open       <= 1'b0;
      chunk_file_start <= 1'b0;
      chunk_reach      <= 3'd0;
      accept_pos       <= 14'd0;
      accept_room      <= 14'd0;
      accept_end       <= 14'd0;
      fifo_head        <= 1'b0;
      fifo_tail        <= 1'b0;
      fifo_count       <= 2'd0;
    end else if (start) begin
      chunk_open       <= 1'b1;
      chunk_file_start <= start_file;
      chunk_reach      <= start_reach;
      accept_pos       <= 14'd0;
      accept_room      <= start_len;
      accept_end       <= start_len;
      fifo_head        <= 1'b0;
      fifo_tail        <= 1'b0;
      fifo_count       <= 2'd0;
    end else begin
      if (token_accept) begin
        accept_pos  <= room_short ? accept_end : pos_after;
        accept_room <= room_short ? 14'd0 : room_left[13:0];
        if (tok_kind == KIND_END) begin
          chunk_open <= 1'b0;
        end
      end
      if (fifo_push) begin
        fifo_tail <= !fifo_tail;
      end
      if (fifo_pop) begin
        fifo_head <= !fifo_head;
      end
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_kind[fifo_tail]    <= (accept_room == 14'd1) && (tok_kind == KIND_PAIR) ? KIND_LITERAL : tok_kind;
      fifo_payload[fifo_tail] <= (tok_kind == KIND_COPY) ? tok_distance : tok_lit;
      fifo_bytes[fifo_tail]   <= token_take;
      fifo_error[fifo_tail]   <= tok_error;
      fifo_pos[fifo_tail]     <= accept_pos;
    end
  end

  // ==========================================================================
  // Class stage: reach checks and source range
  // ==========================================================================
  logic        class_valid;
  logic [1:0]  class_kind;
  logic [15:0] class_payload;
  logic [8:0]  class_bytes;
  logic [1:0]  class_error;
  logic [13:0] class_pos;
  logic [13:0] class_end;
  logic        class_before;
  logic        class_bad;
  logic [12:0] class_source;
  logic [13:0] class_source_end;
  logic        class_queued;
  logic        class_advance;
  logic        class_free;

  logic [1:0]  head_kind;
  logic [8:0]  head_bytes;
  logic [15:0] head_distance;
  logic [13:0] head_pos;
  logic        head_before;
  logic        head_beyond;
  logic        head_bad;

  assign head_kind     = fifo_kind[fifo_head];
  assign head_bytes    = fifo_bytes[fifo_head];
  assign head_distance = fifo_payload[fifo_head];
  assign head_pos      = fifo_pos[fifo_head];

  // Reach before the chunk: pos stays below 8192 for any token with bytes
  assign head_before = (head_distance > {2'd0, head_pos});
  assign head_beyond = (head_distance > {chunk_reach, head_pos[12:0]}) || (head_distance > 16'd32768);
  assign head_bad    = (head_kind == KIND_COPY) && head_before &&
                       ((chunk_reach == 3'd0) || chunk_file_start || head_beyond);

  assign class_free = !class_valid || class_advance;
  assign fifo_pop   = (fifo_count != 2'd0) && class_free;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      class_valid <= 1'b0;
    end else if (class_free) begin
      class_valid <= (fifo_count != 2'd0);
    end
  end

  // Only the first (distance) source bytes of an overlapping copy are read
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      class_kind     <= head_kind;
      class_payload  <= fifo_payload[fifo_head];
      class_bytes    <= head_bytes;
      class_error    <= fifo_error[fifo_head];
      class_pos      <= head_pos;
      class_end      <= head_pos + {5'd0, head_bytes};
      class_before   <= head_before;
      class_bad      <= head_bad;
      class_source   <= head_pos[12:0] - head_distance[12:0];
      if (head_distance > {7'd0, head_bytes}) begin
        class_source_end <= head_pos + {5'd0, head_bytes} - head_distance[13:0];
      end else begin
        class_source_end <= head_pos;
      end
    end
  end

  assign check_start    = class_source;
  assign check_end      = class_source_end;
  assign class_queued   = (class_kind == KIND_COPY) && !class_bad && (class_before || check_overlap);

  assign queue_push     = class_advance && class_queued;
  assign queue_dest     = class_pos[12:0];
  assign queue_end      = class_end;
  assign queue_distance = class_payload;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      index_error <= 1'b0;
    end else if (class_advance && class_bad) begin
      index_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Issue stage: one destination word per cycle
  // ==========================================================================
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [15:0] issue_lit;
  logic [9:0]  issue_word;
  logic [2:0]  issue_offset;
  logic [8:0]  issue_remain;
  logic        issue_first;
  logic        issue_zero;
  logic        issue_small;
  logic [2:0]  issue_shift;
  logic [9:0]  issue_high;
  logic [9:0]  issue_low;
  logic        issue_high_last;
  logic [1:0]  issue_error;
  logic        issue_free;

  logic [3:0]  step_room;
  logic [8:0]  step_count;
  logic        step_last;
  logic [3:0]  step_end;
  logic        step_push;
  logic        step_fire;
  logic        space_ok;
  logic        copy_fetch;
  logic        need_high;
  logic        need_low;
  logic [3:0]  pattern_select [8];

  // Write buffer, declared here for forwarding
  logic [9:0]  buffer_word  [BUFFER_DEPTH];
  logic [63:0] buffer_data  [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;
  logic [9:0]  buffer_push_word;
  logic [63:0] buffer_push_data;

  logic [BUFFER_DEPTH-1:0] high_hit;
  logic [BUFFER_DEPTH-1:0] low_hit;
  logic        high_buffered;
  logic        low_buffered;
  logic [1:0]  high_slot;
  logic [1:0]  low_slot;

  logic        compose_valid;
  logic        compose_push;

  assign step_room = 4'd8 - {1'b0, issue_offset};

  always_comb begin
    if ((issue_kind == KIND_COPY) && (issue_remain > {5'd0, step_room})) begin
      step_count = {5'd0, step_room};
      step_last  = 1'b0;
    end else begin
      step_count = issue_remain;
      step_last  = 1'b1;
    end
  end

  assign step_end  = {1'b0, issue_offset} + step_count[3:0];
  assign step_push = (issue_kind == KIND_END) ? (issue_offset != 3'd0) : (step_end[3] != 1'b0);

  // Source words below the last complete word are in the write buffer or the bank
  assign copy_fetch = issue_valid && (issue_kind == KIND_COPY) && !issue_zero && !issue_small;
  assign need_high  = copy_fetch && !issue_high_last;
  assign need_low   = copy_fetch && issue_first && (issue_shift > issue_offset);

  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      high_hit[entry] = buffer_valid[entry] && (buffer_word[entry] == issue_high);
      low_hit[entry]  = buffer_valid[entry] && (buffer_word[entry] == issue_low);
    end
  end

  // Buffered words are distinct, so at most one entry hits
  assign high_buffered = |high_hit;
  assign low_buffered  = |low_hit;
  assign high_slot     = {high_hit[3] || high_hit[2], high_hit[3] || high_hit[1]};
  assign low_slot      = {low_hit[3] || low_hit[2], low_hit[3] || low_hit[1]};

  // Reads wait for buffer space, so they never starve the copier's own write
  assign space_ok       = (buffer_count < (compose_valid && compose_push ? 3'd3 : 3'd4));
  assign copy_read_high = need_high && !high_buffered && space_ok;
  assign copy_read_low  = need_low && !low_buffered && space_ok;
  assign copy_addr_high = issue_high;
  assign copy_addr_low  = issue_low;

  assign step_fire = issue_valid && space_ok &&
                     (!need_high || high_buffered || copy_grant_high) &&
                     (!need_low || low_buffered || copy_grant_low);

  assign issue_free    = !issue_valid || (step_fire && step_last);
  assign class_advance = class_valid && issue_free && !(class_queued && queue_full);

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      pattern_select[byte_index] = 4'd0;
      for (int offset = 0; offset < 8; offset++) begin
        for (int distance = 1; distance < 8; distance++) begin
          if ((issue_offset == offset[2:0]) && (issue_shift == distance[2:0])) begin
            pattern_select[byte_index] = pattern_index(offset, distance, byte_index);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= class_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free) begin
      issue_kind      <= class_kind;
      issue_lit       <= class_payload;
      issue_word      <= class_pos[12:3];
      issue_offset    <= class_pos[2:0];
      issue_remain    <= class_bytes;
      issue_first     <= 1'b1;
      issue_zero      <= class_queued || class_bad;
      issue_small     <= (class_payload[15:3] == 13'd0);
      issue_shift     <= class_payload[2:0];
      issue_high      <= class_pos[12:3] - class_payload[12:3];
      issue_low       <= class_pos[12:3] + ~class_payload[12:3];
      issue_high_last <= (class_payload[12:3] == 10'd1);
      issue_error     <= class_error;
    end else if (step_fire) begin
      issue_word      <= issue_word + 10'd1;
      issue_offset    <= 3'd0;
      issue_remain    <= issue_remain - step_count;
      issue_first     <= 1'b0;
      issue_high      <= issue_high + 10'd1;
    end
  end

  // ==========================================================================
  // Compose stage: merge into the part-built word
  // ==========================================================================
  logic [1:0]  compose_kind;
  logic [9:0]  compose_word;
  logic [2:0]  compose_offset;
  logic [3:0]  compose_count;
  logic [15:0] compose_lit;
  logic        compose_zero;
  logic        compose_small;
  logic [2:0]  compose_shift;
  logic [3:0]  compose_select [8];
  logic [1:0]  compose_high_from;
  logic [1:0]  compose_low_from;
  logic [1:0]  compose_high_slot;
  logic [1:0]  compose_low_slot;
  logic [1:0]  compose_error;

  logic [63:0] part;
  logic        part_dirty;
  logic [13:0] part_pos;
  logic [63:0] last;
  logic [9:0]  last_word;
  logic [63:0] held;
  logic        end_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      compose_valid <= 1'b0;
    end else begin
      compose_valid <= step_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (step_fire) begin
      compose_kind        <= issue_kind;
      compose_word        <= issue_word;
      compose_offset      <= issue_offset;
      compose_count       <= step_count[3:0];
      compose_lit         <= issue_lit;
      compose_zero        <= issue_zero;
      compose_small       <= issue_small;
      compose_shift       <= issue_shift;
      compose_select      <= pattern_select;
      compose_push        <= step_push;
      compose_error       <= issue_error;
      compose_high_slot   <= high_slot;
      compose_low_slot    <= low_slot;
      if (issue_high_last) begin
        compose_high_from <= FROM_HELD;
      end else if (high_buffered) begin
        compose_high_from <= FROM_BUFFER;
      end else begin
        compose_high_from <= FROM_BANK;
      end
      if (!issue_first) begin
        compose_low_from <= FROM_HELD;
      end else if (low_buffered) begin
        compose_low_from <= FROM_BUFFER;
      end else begin
        compose_low_from <= FROM_BANK;
      end
    end
  end

  // Source words
  logic [63:0]  high_word;
  logic [63:0]  low_word;
  logic [127:0] source_pair;
  logic [63:0]  funnel;
  logic [127:0] window;
  logic [63:0]  pattern;
  logic [63:0]  copy_bytes;
  logic [63:0]  literal_bytes;
  logic [63:0]  data_bytes;
  logic [3:0]   merge_end;
  logic [63:0]  merged;

  // A buffered source word keeps its entry until compose. A step fires only
  // while an entry is free, so the push in the same cycle takes another one.
  always_comb begin
    case (compose_high_from)
      FROM_BANK:   high_word = copy_data_high;
      FROM_BUFFER: high_word = buffer_data[compose_high_slot];
      default:     high_word = last;
    endcase
    case (compose_low_from)
      FROM_BANK:   low_word = copy_data_low;
      FROM_BUFFER: low_word = buffer_data[compose_low_slot];
      default:     low_word = held;
    endcase
  end

  assign source_pair = {high_word, low_word};
  assign funnel      = source_pair[8*(8 - {1'b0, compose_shift}) +: 64];
  assign window      = {part, last};

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      pattern[8*byte_index +: 8] = window[8*compose_select[byte_index] +: 8];
      if (byte_index == {29'd0, compose_offset}) begin
        literal_bytes[8*byte_index +: 8] = compose_lit[7:0];
      end else begin
        literal_bytes[8*byte_index +: 8] = compose_lit[15:8];
      end
    end
  end

  always_comb begin
    if (compose_zero) begin
      copy_bytes = 64'd0;
    end else if (compose_small) begin
      copy_bytes = pattern;
    end else begin
      copy_bytes = funnel;
    end
  end

  assign data_bytes = (compose_kind == KIND_COPY) ? copy_bytes : literal_bytes;
  assign merge_end  = {1'b0, compose_offset} + compose_count;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if ((byte_index >= {29'd0, compose_offset}) && (byte_index < {28'd0, merge_end})) begin
        merged[8*byte_index +: 8] = data_bytes[8*byte_index +: 8];
      end else begin
        merged[8*byte_index +: 8] = part[8*byte_index +: 8];
      end
    end
  end

  assign buffer_push      = compose_valid && compose_push;
  assign buffer_push_word = compose_word;
  assign buffer_push_data = (compose_kind == KIND_END) ? part : merged;

  // The last complete word loads under one enable: a pushed word, else a
  // fill into that word, which keeps the local copy current. Written as
  // nested assignments, synthesis found the enable only after naming the
  // registers and left the 64 registers unnamed (sign-off rtl check, run R31).
  logic        last_push;
  logic        last_fill;
  logic [63:0] last_next;

  assign last_push = compose_valid && (compose_kind != KIND_END) && compose_push;
  assign last_fill = fill_write && (fill_write_addr == last_word);
  assign last_next = last_push ? merged : fill_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      last <= 64'd0;
    end else if (last_push || last_fill) begin
      last <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      part       <= 64'd0;
      part_dirty <= 1'b0;
      part_pos   <= 14'd0;
      last_word  <= 10'h3ff;
      end_seen   <= 1'b0;
      end_error  <= 2'd0;
    end else begin
      if (copy_write && copy_write_grant && (buffer_count == 3'd0)) begin
        part_dirty <= 1'b0;
      end
      if (compose_valid) begin
        if (compose_kind == KIND_END) begin
          end_seen  <= 1'b1;
          end_error <= compose_error;
          if (compose_push) begin
            part       <= 64'd0;
            part_dirty <= 1'b0;
          end
        end else begin
          part_pos <= {compose_word, 3'd0} + {10'd0, merge_end};
          if (compose_push) begin
            last_word  <= compose_word;
            part       <= {56'd0, (merge_end[0] ? compose_lit[15:8] : 8'd0)};
            part_dirty <= merge_end[0];
          end else begin
            part       <= merged;
            part_dirty <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compose_valid && (compose_kind == KIND_COPY)) begin
      held <= high_word;
    end
  end

  // ==========================================================================
  // Write buffer and bank write
  // ==========================================================================
  logic buffer_write_ok;
  logic partial_write_ok;

  // The part-built word is written out whenever the copier idles, so a
  // stalled decoder never hides bytes from the scan; only complete words
  // count in written_words, so a fill never meets a word written again
  assign buffer_write_ok  = (buffer_count != 3'd0) && ({1'b0, buffer_word[buffer_head]} < write_limit);
  assign partial_write_ok = (buffer_count == 3'd0) && !compose_valid && part_dirty &&
                            ({1'b0, part_pos[12:3]} < write_limit);

  assign copy_write      = buffer_write_ok || partial_write_ok;
  assign copy_write_addr = buffer_write_ok ? buffer_word[buffer_head] : part_pos[12:3];
  assign copy_write_data = buffer_write_ok ? buffer_data[buffer_head] : part;
  assign buffer_pop      = buffer_write_ok && copy_write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      buffer_head   <= 2'd0;
      buffer_tail   <= 2'd0;
      buffer_count  <= 3'd0;
      buffer_valid  <= '0;
      written_words <= 11'd0;
      written_bytes <= 14'd0;
    end else begin
      if (buffer_push) begin
        buffer_tail               <= buffer_tail + 2'd1;
        buffer_valid[buffer_tail] <= 1'b1;
      end
      if (buffer_pop) begin
        buffer_head               <= buffer_head + 2'd1;
        buffer_valid[buffer_head] <= 1'b0;
        written_words             <= {1'b0, buffer_word[buffer_head]} + 11'd1;
        written_bytes             <= {buffer_word[buffer_head], 3'd0} + 14'd8;
      end else if (partial_write_ok && copy_write_grant) begin
        written_bytes <= part_pos;
      end
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_word[buffer_tail] <= buffer_push_word;
      buffer_data[buffer_tail] <= buffer_push_data;
    end
  end

  assign decoded = end_seen && (buffer_count == 3'd0);

endmodule

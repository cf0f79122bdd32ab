// ----------------------------------------------------------------------------
// token_decoder.sv  Chunk control and one-entry-a-cycle Huffman decode
// ----------------------------------------------------------------------------
module token_decoder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic [127:0] head_data,
  output logic         head_pop,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [13:0]  desc_len,
  output logic         desc_file_start,
  output logic [2:0]   desc_back_reach,
  output logic [15:0]  desc_seq,

  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [1:0]   tok_kind,
  output logic [15:0]  tok_lit,
  output logic [8:0]   tok_length,
  output logic [15:0]  tok_distance,
  output logic [1:0]   tok_error,

  input  logic [63:0]  look,
  input  logic         enough,
  input  logic         ended,
  input  logic [8:0]   available,
  output logic [5:0]   consume,
  output logic         chunk_clear,
  output logic         chunk_open,
  output logic         flush,
  input  logic         flush_done,

  output logic         parse_start,
  output logic [1:0]   parse_mode,
  output logic [11:0]  header_bits,
  output logic [6:0]   first_bit,
  output logic [15:0]  stored_remain,
  input  logic         parse_done,
  input  logic         parse_stored,
  input  logic         parse_final,
  input  logic [15:0]  parse_count,
  input  logic [1:0]   parse_error,

  output logic         read_enable,
  output logic [8:0]   read_index,
  input  logic [27:0]  literal_entry_low,
  input  logic [27:0]  literal_entry_high,
  input  logic [27:0]  distance_entry,
  output logic         long_distance,
  output logic [14:0]  long_bits,
  input  logic [27:0]  long_entry,

  output logic         busy
);

  localparam logic [2:0] KIND_LITERAL  = 3'd0;
  localparam logic [2:0] KIND_PAIR     = 3'd1;
  localparam logic [2:0] KIND_LENGTH   = 3'd2;
  localparam logic [2:0] KIND_DISTANCE = 3'd3;
  localparam logic [2:0] KIND_END      = 3'd4;
  localparam logic [2:0] KIND_LONG     = 3'd5;

  localparam logic [1:0] MODE_FIRST    = 2'd0;
  localparam logic [1:0] MODE_CARRIED  = 2'd1;
  localparam logic [1:0] MODE_INSTREAM = 2'd2;

  localparam logic [1:0] TOKEN_LITERAL = 2'd0;
  localparam logic [1:0] TOKEN_PAIR    = 2'd1;
  localparam logic [1:0] TOKEN_COPY    = 2'd2;
  localparam logic [1:0] TOKEN_END     = 2'd3;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_OFFER   = 3'd1;
  localparam logic [2:0] STATE_HEADER  = 3'd2;
  localparam logic [2:0] STATE_HUFFMAN = 3'd3;
  localparam logic [2:0] STATE_STORED  = 3'd4;
  localparam logic [2:0] STATE_FINISH  = 3'd5;
  localparam logic [2:0] STATE_FLUSH   = 3'd6;

  localparam logic [1:0] ERROR_CODE    = 2'b10;

  // Each difference bit takes the OR of the bits below it. Written as a
  // subtraction, the decrement would be merged with its carry select into one
  // ripple chain.
  function automatic logic [15:0] decrement(input logic [15:0] value);
    logic [15:0] result;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = value[bit_index] ^ ~(|(value & ((16'd1 << bit_index) - 16'd1)));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [2:0]  state;
  logic        distance_mode;
  logic [1:0]  long_wait;
  logic        long_pending;
  logic        end_held;
  logic        fault_held;
  logic        fresh;
  logic        index_high;
  logic [13:0] remaining;
  logic        final_block;
  logic [15:0] stored_left;
  logic [1:0]  error;
  logic [8:0]  copy_length;

  logic        stage_valid;
  logic [27:0] stage_entry;
  logic [12:0] stage_extra_bits;
  logic        stage_truncate;

  logic [2:0]  queue_count;
  logic [3:0][1:0]  queue_kind;
  logic [3:0][15:0] queue_lit;
  logic [3:0][8:0]  queue_length;
  logic [3:0][15:0] queue_distance;
  logic [3:0][1:0]  queue_error;

  // counts less the staged entry's bytes
  // The staged literal or pair is taken off remaining and stored_left one cycle
  // late, so the decode loop compares the registers against that pending step.
  // Each register is compared with every small count, and the staged bytes
  // select the result.
  logic [1:0]  stage_bytes;
  logic [3:0]  remaining_small;
  logic [3:0]  stored_small;
  logic        remaining_zero;
  logic        remaining_one;
  logic        stored_zero;
  logic        stored_one;

  always_comb begin
    stage_bytes = 2'd0;
    if (stage_valid && (stage_entry[11:9] == KIND_LITERAL || stage_entry[11:9] == KIND_PAIR)) begin
      stage_bytes = (stage_entry[11:9] == KIND_PAIR && !stage_truncate) ? 2'd2 : 2'd1;
    end
    for (int count = 0; count < 4; count++) begin
      remaining_small[count] = (remaining == 14'(count));
      stored_small[count]    = (stored_left == 16'(count));
    end
    remaining_zero = remaining_small[stage_bytes];
    remaining_one  = remaining_small[stage_bytes + 2'd1];
    stored_zero    = stored_small[stage_bytes];
    stored_one     = stored_small[stage_bytes + 2'd1];
  end

  // --------------------------------------------------------------------------
  // Decode loop
  // --------------------------------------------------------------------------
  // The table output, the bits taken and the shift of the look-ahead that forms
  // the next table index close in one cycle. Everything else is registered.

  logic        select_stored;
  logic        select_long;
  logic        select_distance;
  logic        select_high;
  logic        select_low;
  logic [27:0] stored_entry;
  logic [27:0] entry;
  logic [2:0]  entry_kind;
  logic [4:0]  entry_total;
  logic [3:0]  entry_first;
  logic        truncate;
  logic [4:0]  step_bits;
  logic        stored_single;
  logic        room;
  logic        active;
  logic        consumable;
  logic        short_bits;
  logic        advance;
  logic        take;
  logic        fault;
  logic        long_begin;

  always_comb begin
    stored_single        = stored_one || remaining_one;
    stored_entry         = '0;
    stored_entry[4:0]    = stored_single ? 5'd8 : 5'd16;
    stored_entry[8:5]    = 4'd8;
    stored_entry[11:9]   = stored_single ? KIND_LITERAL : KIND_PAIR;
    stored_entry[27:12]  = look[15:0];

    // entry sources, selected from registers only
    select_stored   = (state == STATE_STORED);
    select_long     = !select_stored && long_pending;
    select_distance = !select_stored && !long_pending && distance_mode;
    select_high     = !select_stored && !long_pending && !distance_mode && index_high;
    select_low      = !select_stored && !long_pending && !distance_mode && !index_high;
    entry           = ({28{select_stored}}   & stored_entry)
                    | ({28{select_long}}     & long_entry)
                    | ({28{select_distance}} & distance_entry)
                    | ({28{select_high}}     & literal_entry_high)
                    | ({28{select_low}}      & literal_entry_low);

    entry_kind  = entry[11:9];
    entry_total = entry[4:0];
    entry_first = entry[8:5];
    truncate    = (entry_kind == KIND_PAIR) && remaining_one;
    step_bits   = truncate ? {1'b0, entry_first} : entry_total;

    room   = (queue_count <= 3'd2) || ((queue_count == 3'd3) && !stage_valid);
    active = enough && room && (long_wait == 2'b00) && !end_held && !fault_held
          && (((state == STATE_HUFFMAN) && (fresh || long_pending) && (!remaining_zero || distance_mode))
           || ((state == STATE_STORED) && !stored_zero && !remaining_zero));

    consumable = (entry_kind <= KIND_END);
    short_bits = ended && ({4'b0000, step_bits} > available);
    advance    = active && consumable;
    take       = advance && !short_bits;
    fault      = active && ((consumable && short_bits) || (!consumable && entry_kind != KIND_LONG) || (entry_kind == KIND_LONG && long_pending));
    long_begin = active && (entry_kind == KIND_LONG) && !long_pending;

    // A read past the last bit ends the chunk, so the loop does not wait for that compare
    consume    = advance ? {1'b0, step_bits} : 6'd0;
    read_index = 9'(look >> consume);
  end

  // long codes compare the look-ahead register itself
  assign read_enable   = (state == STATE_HUFFMAN);
  assign long_distance = distance_mode;
  assign long_bits     = look[14:0];

  // --------------------------------------------------------------------------
  // Token stage
  // --------------------------------------------------------------------------

  logic [2:0]  stage_kind;
  logic [12:0] stage_extra_value;
  logic [8:0]  stage_length_value;
  logic [14:0] stage_left_base;
  logic [9:0]  stage_left_base_down;
  logic [5:0]  stage_left_low;
  logic [14:0] stage_left;
  logic        stage_over;
  logic [15:0] stage_distance_value;
  logic        stage_push;
  logic [1:0]  stage_token_kind;
  logic [15:0] stage_token_lit;

  // bytes left after a length, signed
  // The base is taken off remaining beside the extra-bit select, and the
  // extra value of at most five bits chooses between the upper parts.
  always_comb begin
    stage_kind           = stage_entry[11:9];
    stage_extra_value    = stage_extra_bits & ((13'd1 << stage_entry[8:5]) - 13'd1);
    stage_length_value   = stage_entry[20:12] + stage_extra_value[8:0];
    stage_left_base      = {1'b0, remaining} - {6'b0, stage_entry[20:12]};
    stage_left_base_down = 10'(decrement({6'b0, stage_left_base[14:5]}));
    stage_left_low       = {1'b0, stage_left_base[4:0]} - {1'b0, stage_extra_value[4:0]};
    stage_left           = {({10{stage_left_low[5]}} & stage_left_base_down) | ({10{!stage_left_low[5]}} & stage_left_base[14:5]),
                            stage_left_low[4:0]};
    stage_over           = stage_left[14];
    stage_distance_value = {1'b0, stage_entry[26:12]} + {3'b000, stage_extra_value};
    stage_push           = stage_valid && (stage_kind != KIND_LENGTH);
    stage_token_lit      = stage_entry[27:12];
    case (stage_kind)
      KIND_PAIR:     stage_token_kind = stage_truncate ? TOKEN_LITERAL : TOKEN_PAIR;
      KIND_DISTANCE: stage_token_kind = TOKEN_COPY;
      default:       stage_token_kind = TOKEN_LITERAL;
    endcase
    if (stage_token_kind == TOKEN_LITERAL) begin
      stage_token_lit[15:8] = 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Token queue
  // --------------------------------------------------------------------------

  // The head is entry 0, so the token ports come straight from flip-flops
  logic       end_push;
  logic       queue_push;
  logic       queue_pop;
  logic [1:0] push_slot;

  assign end_push   = (state == STATE_FINISH) && !stage_valid && (queue_count != 3'd4);
  assign queue_push = stage_push || end_push;
  assign queue_pop  = tok_valid && tok_ready;
  assign push_slot  = queue_count[1:0] - {1'b0, queue_pop};

  assign tok_valid    = (queue_count != 3'd0);
  assign tok_kind     = queue_kind[0];
  assign tok_lit      = queue_lit[0];
  assign tok_length   = queue_length[0];
  assign tok_distance = queue_distance[0];
  assign tok_error    = queue_error[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (queue_pop) begin
        queue_kind[slot]     <= queue_kind[slot + 1];
        queue_lit[slot]      <= queue_lit[slot + 1];
        queue_length[slot]   <= queue_length[slot + 1];
        queue_distance[slot] <= queue_distance[slot + 1];
        queue_error[slot]    <= queue_error[slot + 1];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (queue_push && push_slot == 2'(slot)) begin
        queue_kind[slot]     <= end_push ? TOKEN_END : stage_token_kind;
        queue_lit[slot]      <= end_push ? 16'd0 : stage_token_lit;
        queue_length[slot]   <= end_push ? 9'd0 : copy_length;
        queue_distance[slot] <= end_push ? 16'd0 : stage_distance_value;
        queue_error[slot]    <= end_push ? error : 2'b00;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chunk control
  // --------------------------------------------------------------------------

  assign head_pop    = (state == STATE_IDLE) && head_valid;
  assign chunk_clear = (state == STATE_IDLE) && head_valid && (head_kind == 2'd0);
  assign chunk_open  = (state != STATE_IDLE) && (state != STATE_FLUSH);
  assign flush       = (state == STATE_FLUSH);
  assign desc_valid  = (state == STATE_OFFER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      distance_mode  <= 1'b0;
      long_wait      <= 2'b00;
      long_pending   <= 1'b0;
      end_held       <= 1'b0;
      fault_held     <= 1'b0;
      fresh          <= 1'b0;
      index_high     <= 1'b0;
      remaining      <= '0;
      final_block    <= 1'b0;
      stored_left    <= '0;
      error          <= 2'b00;
      copy_length    <= '0;
      stage_valid    <= 1'b0;
      parse_start    <= 1'b0;
      parse_mode     <= MODE_FIRST;
    end else begin
      parse_start <= 1'b0;
      index_high  <= read_index[8];
      fresh       <= (state == STATE_HUFFMAN) && enough;

      // token stage
      stage_valid       <= take && (entry_kind != KIND_END);
      stage_entry       <= entry;
      stage_extra_bits  <= 13'(look[27:0] >> (entry[4:0] - {1'b0, entry[8:5]}));
      stage_truncate    <= truncate;
      end_held          <= take && (entry_kind == KIND_END);
      fault_held        <= fault;
      if (stage_valid && stage_kind == KIND_LENGTH) begin
        copy_length <= stage_over ? remaining[8:0] : stage_length_value;
        remaining   <= stage_over ? 14'd0 : stage_left[13:0];
      end else begin
        remaining   <= remaining - {12'b0, stage_bytes};
      end

      // table selection and long codes
      if (take) begin
        distance_mode <= (entry_kind == KIND_LENGTH);
      end
      long_wait <= {long_wait[0], long_begin};
      if (long_wait[1]) begin
        long_pending <= 1'b1;
      end else if (take || fault) begin
        long_pending <= 1'b0;
      end
      if (state == STATE_STORED) begin
        stored_left <= stored_left - {14'b0, stage_bytes};
      end

      case (state)
        STATE_IDLE: begin
          if (head_valid && head_kind == 2'd0) begin
            desc_len        <= head_data[13:0];
            first_bit       <= head_data[22:16];
            header_bits     <= head_data[35:24];
            stored_remain   <= head_data[55:40];
            desc_file_start <= head_data[56];
            desc_back_reach <= head_data[59:57];
            desc_seq        <= head_data[127:112];
            remaining       <= head_data[13:0];
            error           <= 2'b00;
            state           <= STATE_OFFER;
          end
        end

        STATE_OFFER: begin
          if (desc_ready) begin
            state       <= STATE_HEADER;
            parse_start <= 1'b1;
            parse_mode  <= (header_bits != 12'd0) ? MODE_CARRIED : MODE_FIRST;
          end
        end

        STATE_HEADER: begin
          if (parse_done) begin
            final_block   <= parse_final;
            distance_mode <= 1'b0;
            long_wait     <= 2'b00;
            long_pending  <= 1'b0;
            fresh         <= 1'b0;
            stored_left   <= parse_count;
            if (parse_error != 2'b00) begin
              error <= parse_error;
              state <= STATE_FINISH;
            end else if (parse_stored) begin
              state <= STATE_STORED;
            end else begin
              state <= STATE_HUFFMAN;
            end
          end
        end

        STATE_HUFFMAN: begin
          if (remaining_zero && !distance_mode) begin
            state <= STATE_FINISH;
          end else if (fault_held) begin
            error <= ERROR_CODE;
            state <= STATE_FINISH;
          end else if (end_held) begin
            if (final_block) begin
              error <= ERROR_CODE;
              state <= STATE_FINISH;
            end else begin
              state       <= STATE_HEADER;
              parse_start <= 1'b1;
              parse_mode  <= MODE_INSTREAM;
            end
          end
        end

        STATE_STORED: begin
          if (remaining_zero) begin
            state <= STATE_FINISH;
          end else if (stored_zero) begin
            if (final_block) begin
              error <= ERROR_CODE;
              state <= STATE_FINISH;
            end else begin
              state       <= STATE_HEADER;
              parse_start <= 1'b1;
              parse_mode  <= MODE_INSTREAM;
            end
          end else if (fault_held) begin
            error <= ERROR_CODE;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (end_push) begin
            state <= STATE_FLUSH;
          end
        end

        STATE_FLUSH: begin
          if (flush_done) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------
  assign busy = (state != STATE_IDLE) || tok_valid || stage_valid || end_held ||
                fault_held || parse_start || fresh || (long_wait != 2'b00);

endmodule

// ----------------------------------------------------------------------------
// header_parser.sv  Deflate block headers and code-length decode
// ----------------------------------------------------------------------------
module header_parser (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             parse_start,
  input  logic [1:0]       parse_mode,
  input  logic [11:0]      header_bits,
  input  logic [6:0]       first_bit,
  input  logic [15:0]      stored_remain,
  output logic             parse_done,
  output logic             parse_stored,
  output logic             parse_final,
  output logic [15:0]      parse_count,
  output logic [1:0]       parse_error,

  input  logic [63:0]      look,
  input  logic             enough,
  input  logic             ended,
  input  logic [8:0]       available,
  input  logic [19:0]      position,
  output logic [5:0]       consume,
  output logic             seek,
  output logic [19:0]      seek_position,

  output logic             build_start,
  output logic             build_fixed,
  input  logic             build_done,
  input  logic             build_error,
  input  logic             fixed_loaded,

  output logic [3:0]       store_length,
  input  logic             store_shift,
  output logic [15:1][8:0] literal_count,
  output logic [15:1][5:0] distance_count,

  output logic             busy
);

  localparam logic [1:0] MODE_FIRST    = 2'd0;
  localparam logic [1:0] MODE_CARRIED  = 2'd1;

  localparam logic [1:0] ERROR_HEADER  = 2'b01;
  localparam logic [1:0] ERROR_CODE    = 2'b10;
  localparam logic [1:0] ERROR_SHORT   = 2'b11;

  localparam logic [3:0] STATE_IDLE       = 4'd0;
  localparam logic [3:0] STATE_SEEK_FIRST = 4'd1;
  localparam logic [3:0] STATE_BLOCK      = 4'd2;
  localparam logic [3:0] STATE_ALIGN      = 4'd3;
  localparam logic [3:0] STATE_STORED_LEN = 4'd4;
  localparam logic [3:0] STATE_DYNAMIC    = 4'd5;
  localparam logic [3:0] STATE_CL_LENGTHS = 4'd6;
  localparam logic [3:0] STATE_CL_COUNT   = 4'd7;
  localparam logic [3:0] STATE_CL_FIRST   = 4'd8;
  localparam logic [3:0] STATE_CL_ASSIGN  = 4'd9;
  localparam logic [3:0] STATE_CODES      = 4'd10;
  localparam logic [3:0] STATE_FIXED      = 4'd11;
  localparam logic [3:0] STATE_BUILD      = 4'd12;
  localparam logic [3:0] STATE_SEEK_DATA  = 4'd13;
  localparam logic [3:0] STATE_SEEK_NEXT  = 4'd14;

  // code-length code order
  localparam logic [18:0][4:0] CL_ORDER = {5'd15, 5'd1,  5'd14, 5'd2,  5'd13, 5'd3,  5'd12, 5'd4,
                                           5'd11, 5'd5,  5'd10, 5'd6,  5'd9,  5'd7,  5'd8,  5'd0,
                                           5'd18, 5'd17, 5'd16};

  // extra bits of each code-length symbol
  localparam logic [18:0][2:0] CL_EXTRA = {3'd7, 3'd3, 3'd2, {16{3'd0}}};

  function automatic logic [3:0] fixed_length(input logic [8:0] index);
    if (index < 9'd144) begin
      return 4'd8;
    end else if (index < 9'd256) begin
      return 4'd9;
    end else if (index < 9'd280) begin
      return 4'd7;
    end else if (index < 9'd288) begin
      return 4'd8;
    end
    return 4'd5;
  endfunction

  function automatic logic [6:0] reverse_code(input logic [6:0] code, input logic [2:0] length);
    logic [6:0] reversed;
    reversed = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (3'(bit_index) < length) begin
        reversed[bit_index] = code[length - 3'd1 - 3'(bit_index)];
      end
    end
    return reversed;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [3:0]  state;
  logic        carried;

  logic [8:0]  literal_total;
  logic [5:0]  distance_total;
  logic [4:0]  cl_left;
  logic [4:0]  cl_batch;
  logic        cl_second;
  logic [18:0][2:0] cl_length;
  logic [18:0][6:0] cl_code;
  logic [7:1][4:0]  cl_count;
  logic [7:1][6:0]  cl_next;
  logic [8:0]  cl_running;
  logic        cl_over;
  logic [4:0]  cl_step;

  logic [8:0]  store_index;
  logic [7:0]  repeat_left;
  logic [3:0]  repeat_value;
  logic [3:0]  previous_length;
  logic        missing_end;

  logic [319:0][3:0] store;

  // --------------------------------------------------------------------------
  // Bit requests
  // --------------------------------------------------------------------------

  logic past_header;

  function automatic logic bits_short(input logic [6:0] count, input logic ended_now, input logic [8:0] left);
    return ended_now && ({2'b00, count} > left);
  endfunction

  assign past_header = position > {8'b0, header_bits};
  assign cl_batch    = (cl_left > 5'd16) ? 5'd16 : cl_left;

  // --------------------------------------------------------------------------
  // Code-length symbol match
  // --------------------------------------------------------------------------
  // The code-length code is complete, so exactly one symbol matches and the
  // fields of the matching symbol are merged with OR. The repeat count is held
  // less the entry written with the symbol.

  logic [18:0] cl_match;
  logic [7:0]  repeat_short;
  logic [7:0]  repeat_medium;
  logic [7:0]  repeat_long;
  logic [7:0]  cl_repeat_left;
  logic [3:0]  cl_value;
  logic [6:0]  cl_need;

  always_comb begin
    cl_need  = '0;
    cl_value = '0;
    for (int symbol = 0; symbol < 19; symbol++) begin
      cl_match[symbol] = (cl_length[symbol] != 3'd0)
                      && (((look[6:0] ^ cl_code[symbol]) & ((7'd1 << cl_length[symbol]) - 7'd1)) == 7'd0);
      if (cl_match[symbol]) begin
        cl_need = cl_need | ({4'b0, cl_length[symbol]} + 7'(CL_EXTRA[symbol]));
      end
      if (cl_match[symbol] && symbol < 16) begin
        cl_value = cl_value | 4'(symbol);
      end
    end
    if (cl_match[16]) begin
      cl_value = cl_value | previous_length;
    end

    // repeat counts
    repeat_short   = 8'd2  + {6'b0, 2'(look >> cl_length[16])};
    repeat_medium  = 8'd2  + {5'b0, 3'(look >> cl_length[17])};
    repeat_long    = 8'd10 + {1'b0, 7'(look >> cl_length[18])};
    cl_repeat_left = ({8{cl_match[16]}} & repeat_short)
                   | ({8{cl_match[17]}} & repeat_medium)
                   | ({8{cl_match[18]}} & repeat_long);
  end

  // --------------------------------------------------------------------------
  // Code-length store feed
  // --------------------------------------------------------------------------

  logic        padding;
  logic [9:0]  logical_index;
  logic [9:0]  codes_left;
  logic        emit;
  logic [3:0]  emit_value;
  logic        decode_symbol;
  logic        decode_fault;
  logic [1:0]  decode_error;
  logic        code_fault;
  logic [1:0]  code_error;

  always_comb begin
    if (store_index < 9'd288) begin
      padding       = (store_index >= literal_total);
      logical_index = {1'b0, store_index};
    end else begin
      padding       = ((store_index - 9'd288) >= {3'b000, distance_total});
      logical_index = {1'b0, literal_total} + {1'b0, store_index} - 10'd288;
    end
    codes_left = {1'b0, literal_total} + {4'b0, distance_total} - logical_index;

    emit          = 1'b0;
    emit_value    = 4'd0;
    decode_symbol = 1'b0;
    decode_fault  = 1'b0;
    decode_error  = 2'b00;
    if (state == STATE_FIXED) begin
      emit       = 1'b1;
      emit_value = fixed_length(store_index);
    end else if (state == STATE_CODES && store_index != 9'd320 && !code_fault) begin
      if (padding) begin
        emit = 1'b1;
      end else if (repeat_left != 8'd0) begin
        emit       = 1'b1;
        emit_value = repeat_value;
      end else if (enough) begin
        emit          = 1'b1;
        emit_value    = cl_value;
        decode_symbol = 1'b1;
        if (bits_short(cl_need, ended, available) || (bits_short(7'd7, ended, available) && cl_match == 19'd0)) begin
          decode_fault = 1'b1;
          decode_error = ERROR_SHORT;
        end else if (cl_match == 19'd0) begin
          decode_fault = 1'b1;
          decode_error = ERROR_HEADER;
        end else if (cl_match[16] && logical_index == 10'd0) begin
          decode_fault = 1'b1;
          decode_error = ERROR_HEADER;
        end else if ({2'b00, cl_repeat_left} >= codes_left) begin
          decode_fault = 1'b1;
          decode_error = ERROR_HEADER;
        end
      end
    end
  end

  // Writes to the store and the length counts are registered first, which
  // keeps the wide store enable off the decode path. The counts are read only
  // after the build starts, and the end-of-block length long before the last
  // code. A symbol that faults is written too, since the parse then ends.
  logic       write_emit;
  logic [3:0] write_value;
  logic       write_literal;
  logic       write_end;

  assign store_length = store[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_emit <= 1'b0;
    end else begin
      write_emit <= emit;
    end
    write_value   <= emit_value;
    write_literal <= (store_index < 9'd288);
    write_end     <= (store_index == 9'd256);
    if (write_emit || store_shift) begin
      store <= {write_value, store[319:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Header steps
  // --------------------------------------------------------------------------

  // first data beat, held from the descriptor
  logic [11:0] data_beats;
  logic [4:0]  data_beat;

  assign data_beats = header_bits + 12'd127;

  always_ff @(posedge clk) begin
    data_beat <= data_beats[11:7];
  end

  always_comb begin
    consume       = 6'd0;
    seek          = 1'b0;
    seek_position = {13'b0, first_bit};
    case (state)
      STATE_SEEK_FIRST: begin
        seek = 1'b1;
      end
      STATE_BLOCK: begin
        if (enough && !bits_short(7'd3, ended, available)) begin
          consume = 6'd3;
        end
      end
      STATE_ALIGN: begin
        if (enough && !bits_short({4'b0, 3'd0 - position[2:0]}, ended, available)) begin
          consume = {3'b000, 3'd0 - position[2:0]};
        end
      end
      STATE_STORED_LEN: begin
        if (enough && !bits_short(7'd32, ended, available) && look[31:16] == ~look[15:0]) begin
          consume = 6'd32;
        end
      end
      STATE_DYNAMIC: begin
        if (enough && !bits_short(7'd14, ended, available) && look[4:0] <= 5'd29 && look[9:5] <= 5'd29) begin
          consume = 6'd14;
        end
      end
      STATE_CL_LENGTHS: begin
        if (enough) begin
          consume = 6'(3 * cl_batch);
        end
      end
      STATE_CODES: begin
        if (decode_symbol) begin
          consume = 6'(cl_need);
        end
      end
      STATE_SEEK_DATA,
      STATE_SEEK_NEXT: begin
        seek          = (position <= {8'b0, header_bits});
        seek_position = {8'b0, data_beat, first_bit};
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      carried     <= 1'b0;
      parse_done  <= 1'b0;
      parse_error <= 2'b00;
      build_start <= 1'b0;
      build_fixed <= 1'b0;
      store_index <= '0;
      repeat_left <= '0;
      code_fault  <= 1'b0;
    end else begin
      parse_done  <= 1'b0;
      build_start <= 1'b0;
      code_fault  <= decode_fault;
      code_error  <= decode_error;

      // store counts and end-of-block length check
      // A symbol that faults ends the parse one cycle later, so the index and
      // repeat registers do not wait for the checks.
      if (write_emit) begin
        for (int length = 1; length <= 15; length++) begin
          if (write_value == 4'(length) && write_literal) begin
            literal_count[length] <= literal_count[length] + 9'd1;
          end
          if (write_value == 4'(length) && !write_literal) begin
            distance_count[length] <= distance_count[length] + 6'd1;
          end
        end
        if (write_end && write_value == 4'd0) begin
          missing_end <= 1'b1;
        end
      end
      if (emit) begin
        store_index <= store_index + 9'd1;
        if (!padding) begin
          previous_length <= emit_value;
        end
        if (decode_symbol) begin
          repeat_left  <= cl_repeat_left;
          repeat_value <= cl_value;
        end else if (!padding && state == STATE_CODES) begin
          repeat_left  <= repeat_left - 8'd1;
        end
      end

      case (state)
        STATE_IDLE: begin
          if (parse_start) begin
            carried     <= (parse_mode == MODE_CARRIED);
            parse_error <= 2'b00;
            state         <= (parse_mode == MODE_FIRST) ? STATE_SEEK_FIRST : STATE_BLOCK;
          end
        end

        STATE_SEEK_FIRST: begin
          state <= STATE_BLOCK;
        end

        STATE_BLOCK: begin
          if (bits_short(7'd3, ended, available)) begin
            parse_error <= ERROR_CODE;
            parse_done  <= 1'b1;
            state       <= STATE_IDLE;
          end else if (enough) begin
            parse_final    <= look[0];
            store_index    <= '0;
            repeat_left    <= '0;
            missing_end    <= 1'b0;
            literal_count  <= '0;
            distance_count <= '0;
            if (carried && stored_remain != 16'd0 && look[2:1] == 2'b00) begin
              state <= STATE_SEEK_DATA;
            end else begin
              case (look[2:1])
                2'b00: begin
                  if (carried) begin
                    state <= STATE_SEEK_NEXT;
                  end else begin
                    state <= STATE_ALIGN;
                  end
                end
                2'b01: begin
                  if (fixed_loaded) begin
                    state <= carried ? STATE_SEEK_DATA : STATE_IDLE;
                    if (!carried) begin
                      parse_done <= 1'b1;
                    end
                  end else begin
                    literal_total  <= 9'd288;
                    distance_total <= 6'd32;
                    build_fixed    <= 1'b1;
                    state          <= STATE_FIXED;
                  end
                end
                2'b10: begin
                  build_fixed <= 1'b0;
                  state       <= STATE_DYNAMIC;
                end
                default: begin
                  parse_error <= ERROR_HEADER;
                  parse_done  <= 1'b1;
                  state       <= STATE_IDLE;
                end
              endcase
            end
          end
        end

        STATE_ALIGN: begin
          if (bits_short({4'b0, 3'd0 - position[2:0]}, ended, available)) begin
            parse_error <= ERROR_CODE;
            parse_done  <= 1'b1;
            state       <= STATE_IDLE;
          end else if (enough) begin
            state <= STATE_STORED_LEN;
          end
        end

        STATE_STORED_LEN: begin
          if (bits_short(7'd32, ended, available)) begin
            parse_error <= ERROR_CODE;
            parse_done  <= 1'b1;
            state       <= STATE_IDLE;
          end else if (enough) begin
            if (look[31:16] != ~look[15:0]) begin
              parse_error <= ERROR_HEADER;
            end
            parse_count   <= look[15:0];
            parse_stored  <= 1'b1;
            parse_done    <= 1'b1;
            state         <= STATE_IDLE;
          end
        end

        STATE_DYNAMIC: begin
          if (bits_short(7'd14, ended, available)) begin
            parse_error <= ERROR_CODE;
            parse_done  <= 1'b1;
            state       <= STATE_IDLE;
          end else if (enough) begin
            if (look[4:0] > 5'd29 || look[9:5] > 5'd29) begin
              parse_error <= ERROR_HEADER;
              parse_done  <= 1'b1;
              state       <= STATE_IDLE;
            end else begin
              literal_total  <= 9'd257 + {4'b0, look[4:0]};
              distance_total <= 6'd1 + {1'b0, look[9:5]};
              cl_left        <= 5'd4 + {1'b0, look[13:10]};
              cl_second      <= 1'b0;
              cl_length      <= '0;
              state          <= STATE_CL_LENGTHS;
            end
          end
        end

        // up to 16 code-length code lengths a cycle
        STATE_CL_LENGTHS: begin
          if (bits_short(7'(3 * cl_batch), ended, available)) begin
            parse_error <= ERROR_CODE;
            parse_done  <= 1'b1;
            state       <= STATE_IDLE;
          end else if (enough) begin
            for (int slot = 0; slot < 19; slot++) begin
              if (!cl_second && slot < 16 && 5'(slot) < cl_left) begin
                cl_length[CL_ORDER[slot]] <= look[3 * slot +: 3];
              end
              if (cl_second && slot >= 16 && 5'(slot - 16) < cl_left) begin
                cl_length[CL_ORDER[slot]] <= look[3 * (slot - 16) +: 3];
              end
            end
            cl_second <= 1'b1;
            cl_left   <= cl_left - 5'd16;
            if (cl_second || cl_left <= 5'd16) begin
              cl_count <= '0;
              cl_step  <= '0;
              state    <= STATE_CL_COUNT;
            end
          end
        end

        STATE_CL_COUNT: begin
          if (cl_length[cl_step] != 3'd0) begin
            cl_count[cl_length[cl_step]] <= cl_count[cl_length[cl_step]] + 5'd1;
          end
          cl_step <= cl_step + 5'd1;
          if (cl_step == 5'd18) begin
            cl_step    <= 5'd1;
            cl_running <= '0;
            cl_over    <= 1'b0;
            state      <= STATE_CL_FIRST;
          end
        end

        STATE_CL_FIRST: begin
          cl_next[cl_step[2:0]] <= cl_running[6:0];
          cl_running            <= (cl_running + {4'b0, cl_count[cl_step[2:0]]}) << 1;
          if ((cl_running + {4'b0, cl_count[cl_step[2:0]]}) > (9'd1 << cl_step)) begin
            cl_over <= 1'b1;
          end
          cl_step <= cl_step + 5'd1;
          if (cl_step == 5'd7) begin
            cl_step <= '0;
            if (cl_over || (cl_running + {4'b0, cl_count[7]}) != 9'd128) begin
              parse_error <= ERROR_HEADER;
              parse_done  <= 1'b1;
              state       <= STATE_IDLE;
            end else begin
              state <= STATE_CL_ASSIGN;
            end
          end
        end

        STATE_CL_ASSIGN: begin
          if (cl_length[cl_step] != 3'd0) begin
            cl_code[cl_step]               <= reverse_code(cl_next[cl_length[cl_step]], cl_length[cl_step]);
            cl_next[cl_length[cl_step]]    <= cl_next[cl_length[cl_step]] + 7'd1;
          end
          cl_step <= cl_step + 5'd1;
          if (cl_step == 5'd18) begin
            store_index <= '0;
            repeat_left <= '0;
            state       <= STATE_CODES;
          end
        end

        // A carried header's first beat holds every field before its code
        // lengths, so only a code-length symbol can run out in it. The symbol
        // was consumed, and the position now shows whether it reached past
        // hdr_bits.
        STATE_CODES: begin
          if (code_fault) begin
            if (code_error == ERROR_SHORT) begin
              parse_error <= (carried && past_header) ? ERROR_HEADER : ERROR_CODE;
            end else begin
              parse_error <= code_error;
            end
            parse_done  <= 1'b1;
            state       <= STATE_IDLE;
          end else if (store_index == 9'd320) begin
            if (missing_end) begin
              parse_error <= ERROR_HEADER;
              parse_done  <= 1'b1;
              state       <= STATE_IDLE;
            end else begin
              build_start <= 1'b1;
              state       <= STATE_BUILD;
            end
          end
        end

        STATE_FIXED: begin
          if (store_index == 9'd319) begin
            build_start <= 1'b1;
            state       <= STATE_BUILD;
          end
        end

        STATE_BUILD: begin
          if (build_done) begin
            if (build_error) begin
              parse_error <= ERROR_HEADER;
              parse_done  <= 1'b1;
              state       <= STATE_IDLE;
            end else if (carried) begin
              state <= STATE_SEEK_DATA;
            end else begin
              parse_done <= 1'b1;
              state      <= STATE_IDLE;
            end
          end
        end

        STATE_SEEK_DATA: begin
          if (past_header) begin
            parse_error <= ERROR_HEADER;
          end
          parse_done <= 1'b1;
          state      <= STATE_IDLE;
        end

        // A carried stored header with nothing left: the data starts with the
        // next block's header
        STATE_SEEK_NEXT: begin
          if (past_header) begin
            parse_error <= ERROR_HEADER;
            parse_done  <= 1'b1;
            state       <= STATE_IDLE;
          end else begin
            carried <= 1'b0;
            state   <= STATE_BLOCK;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if (state == STATE_IDLE && parse_start) begin
        parse_stored <= 1'b0;
        parse_count  <= stored_remain;
      end
      if (state == STATE_BLOCK && enough && carried && look[2:1] == 2'b00 && stored_remain != 16'd0) begin
        parse_stored <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------
  assign busy = (state != STATE_IDLE) || parse_done;

endmodule

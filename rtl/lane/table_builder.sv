// ----------------------------------------------------------------------------
// table_builder.sv  Canonical code limits and first-level decode tables
// ----------------------------------------------------------------------------
module table_builder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             build_start,
  input  logic             build_fixed,
  output logic             build_done,
  output logic             build_error,
  output logic             fixed_loaded,

  input  logic [3:0]       store_length,
  output logic             store_shift,
  input  logic [15:1][8:0] literal_count,
  input  logic [15:1][5:0] distance_count,

  input  logic             read_enable,
  input  logic [7:0]       read_index,
  output logic [27:0]      literal_entry_low,
  output logic [27:0]      literal_entry_high,
  output logic [27:0]      distance_entry,

  input  logic [14:0]      long_bits,
  input  logic             long_distance,
  output logic [27:0]      long_entry,

  output logic             busy
);

  // --------------------------------------------------------------------------
  // Entry format
  // --------------------------------------------------------------------------
  // [4:0] bits taken (code and extra bits), [8:5] extra bit count or, for two
  // literals, the first code length, [11:9] kind, [27:12] value.

  localparam logic [2:0] KIND_LITERAL  = 3'd0;
  localparam logic [2:0] KIND_PAIR     = 3'd1;
  localparam logic [2:0] KIND_LENGTH   = 3'd2;
  localparam logic [2:0] KIND_DISTANCE = 3'd3;
  localparam logic [2:0] KIND_END      = 3'd4;
  localparam logic [2:0] KIND_LONG     = 3'd5;
  localparam logic [2:0] KIND_INVALID  = 3'd6;

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_LIMITS = 3'd1;
  localparam logic [2:0] STATE_SORT   = 3'd2;
  localparam logic [2:0] STATE_FILL   = 3'd3;
  localparam logic [2:0] STATE_CHECK  = 3'd4;

  // --------------------------------------------------------------------------
  // Symbol tables
  // --------------------------------------------------------------------------

  // highest index first
  localparam logic [28:0][8:0] LENGTH_BASE = {9'd258, 9'd227, 9'd195, 9'd163, 9'd131, 9'd115,  9'd99,  9'd83,  9'd67,  9'd59,
                                               9'd51,  9'd43,  9'd35,  9'd31,  9'd27,  9'd23,  9'd19,  9'd17,  9'd15,  9'd13,
                                               9'd11,  9'd10,   9'd9,   9'd8,   9'd7,   9'd6,   9'd5,   9'd4,   9'd3};
  localparam logic [28:0][2:0] LENGTH_EXTRA = {3'd0, 3'd5, 3'd5, 3'd5, 3'd5, 3'd4, 3'd4, 3'd4, 3'd4, 3'd3, 3'd3, 3'd3, 3'd3, 3'd2, 3'd2,
                                               3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};
  localparam logic [29:0][14:0] DISTANCE_BASE = {15'd24577, 15'd16385, 15'd12289,  15'd8193,  15'd6145,  15'd4097,  15'd3073,  15'd2049,
                                                  15'd1537,  15'd1025,   15'd769,   15'd513,   15'd385,   15'd257,   15'd193,   15'd129,
                                                    15'd97,    15'd65,    15'd49,    15'd33,    15'd25,    15'd17,    15'd13,     15'd9,
                                                     15'd7,     15'd5,     15'd4,     15'd3,     15'd2,     15'd1};
  localparam logic [29:0][3:0] DISTANCE_EXTRA = {4'd13, 4'd13, 4'd12, 4'd12, 4'd11, 4'd11, 4'd10, 4'd10,  4'd9,  4'd9,  4'd8,  4'd8,  4'd7,  4'd7,  4'd6,
                                                  4'd6,  4'd5,  4'd5,  4'd4,  4'd4,  4'd3,  4'd3,  4'd2,  4'd2,  4'd1,  4'd1,  4'd0,  4'd0,  4'd0,  4'd0};

  // --------------------------------------------------------------------------
  // Entry construction
  // --------------------------------------------------------------------------

  function automatic logic [27:0] literal_length_entry(input logic [3:0] code_length,
                                                       input logic [8:0] symbol,
                                                       input logic       not_found);
    logic [27:0] entry;
    logic [4:0]  length_index;
    entry        = '0;
    length_index = 5'(symbol - 9'd257);
    if (code_length == 4'd0) begin
      entry[11:9]  = not_found ? KIND_INVALID : KIND_LONG;
    end else if (symbol < 9'd256) begin
      entry[4:0]   = {1'b0, code_length};
      entry[11:9]  = KIND_LITERAL;
      entry[19:12] = symbol[7:0];
    end else if (symbol == 9'd256) begin
      entry[4:0]   = {1'b0, code_length};
      entry[11:9]  = KIND_END;
    end else if (symbol <= 9'd285) begin
      entry[4:0]   = {1'b0, code_length} + {2'b00, LENGTH_EXTRA[length_index]};
      entry[8:5]   = {1'b0, LENGTH_EXTRA[length_index]};
      entry[11:9]  = KIND_LENGTH;
      entry[20:12] = LENGTH_BASE[length_index];
    end else begin
      entry[11:9]  = KIND_INVALID;
    end
    return entry;
  endfunction

  function automatic logic [27:0] pair_entry(input logic [3:0] first_length,
                                             input logic [7:0] first_symbol,
                                             input logic [3:0] second_length,
                                             input logic [7:0] second_symbol);
    logic [27:0] entry;
    entry        = '0;
    entry[4:0]   = {1'b0, first_length} + {1'b0, second_length};
    entry[8:5]   = first_length;
    entry[11:9]  = KIND_PAIR;
    entry[19:12] = first_symbol;
    entry[27:20] = second_symbol;
    return entry;
  endfunction

  function automatic logic [27:0] distance_table_entry(input logic [3:0] code_length,
                                                       input logic [4:0] symbol,
                                                       input logic       not_found);
    logic [27:0] entry;
    entry = '0;
    if (code_length == 4'd0) begin
      entry[11:9]  = not_found ? KIND_INVALID : KIND_LONG;
    end else if (symbol >= 5'd30) begin
      entry[11:9]  = KIND_INVALID;
    end else begin
      entry[4:0]   = {1'b0, code_length} + {1'b0, DISTANCE_EXTRA[symbol]};
      entry[8:5]   = DISTANCE_EXTRA[symbol];
      entry[11:9]  = KIND_DISTANCE;
      entry[26:12] = DISTANCE_BASE[symbol];
    end
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Canonical decode helpers
  // --------------------------------------------------------------------------

  // Smallest length whose limit, left-justified to 9 bits, lies above the code.
  // Limits are non-decreasing in the justified form for any valid code.
  function automatic logic [3:0] short_length(input logic [8:0]        code,
                                              input logic [15:1][15:0] limit,
                                              input int                longest);
    logic [3:0] length;
    length = 4'd0;
    for (int bits = 9; bits >= 1; bits--) begin
      if (bits <= longest) begin
        if ({1'b0, code} < (limit[bits][9:0] << (9 - bits))) begin
          length = 4'(bits);
        end
      end
    end
    return length;
  endfunction

  function automatic logic [8:0] literal_rank(input logic [8:0]       code,
                                              input logic [3:0]       length,
                                              input logic [15:1][8:0] offset);
    logic [8:0] base;
    base = '0;
    for (int bits = 1; bits <= 9; bits++) begin
      if (length == 4'(bits)) begin
        base = offset[bits];
      end
    end
    return base + (code >> (4'd9 - length));
  endfunction

  function automatic logic [4:0] distance_rank(input logic [8:0]       code,
                                               input logic [3:0]       length,
                                               input logic [15:1][4:0] offset);
    logic [4:0] base;
    base = '0;
    for (int bits = 1; bits <= 6; bits++) begin
      if (length == 4'(bits)) begin
        base = offset[bits];
      end
    end
    return base + 5'(code >> (4'd9 - length));
  endfunction

  // Each sum bit takes the AND of the bits below it. Written as an adder, the
  // increment would be merged with its carry select into one ripple chain.
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] result;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = value[bit_index] ^ (&(value | ~((16'd1 << bit_index) - 16'd1)));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [2:0]  state;
  logic        build_busy;
  logic [8:0]  counter;
  logic        error_seen;
  logic        fixed_build;

  logic [16:0] literal_code;
  logic [8:0]  literal_base;
  logic [16:0] distance_code;
  logic [5:0]  distance_base;

  logic [15:1][15:0] literal_limit;
  logic [15:1][8:0]  literal_offset;
  logic [15:1][8:0]  literal_next;
  logic [15:1][15:0] distance_limit;
  logic [15:1][4:0]  distance_offset;
  logic [15:1][5:0]  distance_next;

  logic [287:0][7:0] literal_list;
  logic [15:1][8:0]  literal_high_rank;
  logic [31:0][4:0]  distance_list;

  logic [16:0] literal_sum;
  logic [16:0] distance_sum;
  logic        literal_one_length;
  logic        distance_one_length;
  logic        distance_empty;
  logic        limit_error;
  logic        check_error;
  logic [9:0]  literal_low;
  logic [7:0]  literal_code_up;
  logic [6:0]  distance_low;
  logic [10:0] distance_code_up;

  // The code of each length is checked a cycle after its sum, from the
  // registered first code of the next length (twice the sum), which keeps the
  // compare off the count select and the add. The count is added to the low
  // bits only, and the carry selects the upper bits.
  always_comb begin
    literal_low         = {1'b0, literal_code[8:0]} + {1'b0, literal_count[counter[3:0]]};
    literal_code_up     = 8'(increment({8'b0, literal_code[16:9]}));
    literal_sum         = {({8{literal_low[9]}} & literal_code_up) | ({8{!literal_low[9]}} & literal_code[16:9]), literal_low[8:0]};
    distance_low        = {1'b0, distance_code[5:0]} + {1'b0, distance_count[counter[3:0]]};
    distance_code_up    = 11'(increment({5'b0, distance_code[16:6]}));
    distance_sum        = {({11{distance_low[6]}} & distance_code_up) | ({11{!distance_low[6]}} & distance_code[16:6]), distance_low[5:0]};
    literal_one_length  = 1'b1;
    distance_one_length = 1'b1;
    distance_empty      = (distance_count[1] == 6'd0);
    for (int bits = 2; bits <= 15; bits++) begin
      if (literal_count[bits] != 9'd0) begin
        literal_one_length = 1'b0;
      end
      if (distance_count[bits] != 6'd0) begin
        distance_one_length = 1'b0;
        distance_empty      = 1'b0;
      end
    end

    limit_error = 1'b0;
    if (literal_code > (17'd1 << counter[4:0])) begin
      limit_error = 1'b1;
    end
    if (distance_code > (17'd1 << counter[4:0])) begin
      limit_error = 1'b1;
    end

    // Incomplete codes are accepted only for a single code of length 1
    check_error = limit_error;
    if (literal_code != 17'h10000 && !literal_one_length) begin
      check_error = 1'b1;
    end
    if (distance_code != 17'h10000 && !distance_one_length && !distance_empty) begin
      check_error = 1'b1;
    end
  end

  assign build_busy  = (state != STATE_IDLE);
  assign store_shift = (state == STATE_SORT);

  // --------------------------------------------------------------------------
  // Lit/len fill, one index pair per step
  // --------------------------------------------------------------------------
  // Step p writes the entries of the 9-bit codes {p, 0} and {p, 1} at the
  // bit-reversed address of p, the even code in the low table. The symbols
  // come from one list read port, one read a cycle, so a step takes as many
  // cycles as it has symbols not already held from an earlier read.

  logic        fill_issue;
  logic [8:0]  fill_index;
  logic        advance;

  logic [8:0]  even_code;
  logic [3:0]  even_length;

  logic        length_valid;
  logic [7:0]  length_index;
  logic [3:0]  length_first;
  logic [8:0]  length_code;
  logic [8:0]  length_second_code;

  logic        a_valid;
  logic [7:0]  a_index;
  logic [3:0]  a_first_length;
  logic [8:0]  a_first_rank;
  logic        a_odd_nine;
  logic [8:0]  a_second_code;
  logic [3:0]  a_second_length;

  logic [3:0]  room;
  logic [3:0]  second_length;
  logic [8:0]  odd_second_code;
  logic [9:0]  room_limit;
  logic        even_pairable;
  logic        odd_pairable;
  logic        odd_second_next;

  logic        b_valid;
  logic [7:0]  b_index;
  logic [3:0]  b_first_length;
  logic [8:0]  b_first_rank;
  logic        b_odd_nine;
  logic        b_pair_even;
  logic        b_pair_odd;
  logic        b_odd_second_next;
  logic [3:0]  b_second_length;
  logic [8:0]  b_second_rank;

  logic        c_valid;
  logic [7:0]  c_index;
  logic [3:0]  c_first_length;
  logic [8:0]  c_first_rank;
  logic [8:0]  c_odd_rank;
  logic        c_odd_nine;
  logic        c_pair_even;
  logic        c_pair_odd;
  logic        c_odd_second_next;
  logic [3:0]  c_second_length;
  logic [8:0]  c_second_rank;
  logic [8:0]  c_odd_second_rank;

  logic        d_valid;
  logic [7:0]  d_index;
  logic [3:0]  d_first_length;
  logic        d_odd_nine;
  logic        d_pair_even;
  logic        d_pair_odd;
  logic        d_odd_second_next;
  logic [3:0]  d_second_length;

  // held symbols, each tagged with its list rank
  logic [8:0]  first_symbol;
  logic [8:0]  first_tag;
  logic        first_known;
  logic [8:0]  odd_symbol;
  logic [8:0]  odd_tag;
  logic        odd_known;
  logic [8:0]  second_symbol;
  logic [8:0]  second_tag;
  logic        second_known;
  logic [8:0]  odd_second_symbol;
  logic [8:0]  odd_second_tag;
  logic        odd_second_known;

  logic        write_valid;
  logic [7:0]  write_address;
  logic [27:0] write_low;
  logic [27:0] write_high;

  // length stage, first code of the pair
  assign even_code   = {fill_index[7:0], 1'b0};
  assign even_length = short_length(even_code, literal_limit, 9);

  // stage A, first rank and second code
  assign length_code        = {length_index, 1'b0};
  assign length_second_code = length_code << length_first;

  // stage B, second codes
  always_comb begin
    room            = 4'd9 - a_first_length;
    second_length   = a_second_length;
    odd_second_code = a_second_code | (9'd1 << a_first_length);
    room_limit      = '0;
    for (int bits = 1; bits <= 8; bits++) begin
      if (room == 4'(bits)) begin
        room_limit = literal_limit[bits][9:0] << (9 - bits);
      end
    end
    even_pairable   = (a_first_length != 4'd0) && (a_first_length <= 4'd8)
                   && (second_length != 4'd0) && (second_length <= room);
    odd_second_next = (second_length == room);
    odd_pairable    = even_pairable && (!odd_second_next || ({1'b0, odd_second_code} < room_limit));
  end

  // stage C, symbol reads
  logic        first_hit;
  logic        odd_hit;
  logic        second_hit;
  logic        odd_second_hit;
  logic        first_literal;
  logic        want_first;
  logic        want_odd;
  logic        want_second;
  logic        want_odd_second;
  logic [2:0]  want_count;
  logic [8:0]  read_rank;
  logic [8:0]  list_symbol;
  logic [3:0]  read_length;
  logic [4:0]  distance_symbol;

  always_comb begin
    first_hit       = first_known && (first_tag == c_first_rank);
    odd_hit         = odd_known && (odd_tag == c_odd_rank);
    second_hit      = second_known && (second_tag == c_second_rank);
    odd_second_hit  = odd_second_known && (odd_second_tag == c_odd_second_rank);
    want_first      = c_valid && (c_first_length != 4'd0) && !first_hit;
    first_literal   = want_first || !first_symbol[8];
    want_odd        = c_valid && c_odd_nine && !odd_hit;
    want_second     = c_valid && c_pair_even && first_literal && !second_hit;
    want_odd_second = c_valid && c_pair_odd && c_odd_second_next && first_literal && !odd_second_hit;
    want_count      = 3'(want_first) + 3'(want_odd) + 3'(want_second) + 3'(want_odd_second);
    if (want_first) begin
      read_rank   = c_first_rank;
      read_length = c_first_length;
    end else if (want_odd) begin
      read_rank   = c_odd_rank;
      read_length = 4'd9;
    end else if (want_second) begin
      read_rank   = c_second_rank;
      read_length = c_second_length;
    end else begin
      read_rank   = c_odd_second_rank;
      read_length = c_second_length;
    end
  end

  assign advance = (want_count <= 3'd1);

  // stage D, entries
  logic [8:0]  odd_first_symbol;
  logic [3:0]  odd_first_length;
  logic [8:0]  odd_second_symbol_used;
  logic [27:0] even_entry;
  logic [27:0] odd_entry;

  always_comb begin
    odd_first_symbol       = d_odd_nine ? odd_symbol : first_symbol;
    if (d_odd_nine || (d_first_length != 4'd9)) begin
      odd_first_length = d_first_length;
    end else begin
      odd_first_length = 4'd0;
    end
    odd_second_symbol_used = d_odd_second_next ? odd_second_symbol : second_symbol;
    even_entry = literal_length_entry(d_first_length, first_symbol, 1'b0);
    odd_entry  = literal_length_entry(odd_first_length, odd_first_symbol, 1'b0);
    if (!first_symbol[8]) begin
      if (d_pair_even && !second_symbol[8]) begin
        even_entry = pair_entry(d_first_length, first_symbol[7:0], d_second_length, second_symbol[7:0]);
      end
      if (d_pair_odd && !odd_second_symbol_used[8]) begin
        odd_entry  = pair_entry(d_first_length, first_symbol[7:0], d_second_length, odd_second_symbol_used[7:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
      a_valid      <= 1'b0;
      b_valid      <= 1'b0;
      c_valid      <= 1'b0;
      d_valid      <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      if (advance) begin
        length_valid <= fill_issue;
        a_valid      <= length_valid;
        b_valid      <= a_valid;
        c_valid      <= b_valid;
      end
      d_valid     <= c_valid && advance;
      write_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      length_index <= fill_index[7:0];
      length_first <= even_length;

      a_index         <= length_index;
      a_first_length  <= length_first;
      a_first_rank    <= literal_rank(length_code, length_first, literal_offset);
      a_odd_nine      <= (length_first == 4'd9) && ({1'b0, length_code} + 10'd1 < literal_limit[9][9:0]);
      a_second_code   <= length_second_code;
      a_second_length <= short_length(length_second_code, literal_limit, 9);

      b_index           <= a_index;
      b_first_length    <= a_first_length;
      b_first_rank      <= a_first_rank;
      b_odd_nine        <= a_odd_nine;
      b_pair_even       <= even_pairable;
      b_pair_odd        <= odd_pairable;
      b_odd_second_next <= odd_second_next;
      b_second_length   <= second_length;
      b_second_rank     <= literal_rank(a_second_code, second_length, literal_offset);

      c_index           <= b_index;
      c_first_length    <= b_first_length;
      c_first_rank      <= b_first_rank;
      c_odd_rank        <= b_first_rank + 9'd1;
      c_odd_nine        <= b_odd_nine;
      c_pair_even       <= b_pair_even;
      c_pair_odd        <= b_pair_odd;
      c_odd_second_next <= b_odd_second_next;
      c_second_length   <= b_second_length;
      c_second_rank     <= b_second_rank;
      c_odd_second_rank <= b_second_rank + 9'd1;
    end

    d_index           <= c_index;
    d_first_length    <= c_first_length;
    d_odd_nine        <= c_odd_nine;
    d_pair_even       <= c_pair_even;
    d_pair_odd        <= c_pair_odd;
    d_odd_second_next <= c_odd_second_next;
    d_second_length   <= c_second_length;

    write_address <= {<<{d_index}};
    write_low     <= even_entry;
    write_high    <= odd_entry;
  end

  // symbol reads
  always_ff @(posedge clk) begin
    if (state != STATE_FILL) begin
      first_known      <= 1'b0;
      odd_known        <= 1'b0;
      second_known     <= 1'b0;
      odd_second_known <= 1'b0;
    end else if (want_first) begin
      first_symbol <= list_symbol;
      first_tag    <= read_rank;
      first_known  <= 1'b1;
    end else if (want_odd) begin
      odd_symbol <= list_symbol;
      odd_tag    <= read_rank;
      odd_known  <= 1'b1;
    end else if (want_second) begin
      second_symbol <= list_symbol;
      second_tag    <= read_rank;
      second_known  <= 1'b1;
    end else if (want_odd_second) begin
      odd_second_symbol <= list_symbol;
      odd_second_tag    <= read_rank;
      odd_second_known  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Distance fill, one entry a cycle
  // --------------------------------------------------------------------------

  logic [6:0]  distance_index;
  logic [8:0]  distance_fill_code;
  logic [3:0]  distance_fill_length;

  logic        a_distance_valid;
  logic [5:0]  a_distance_index;
  logic [3:0]  a_distance_length;
  logic [4:0]  a_distance_rank;

  logic        distance_write_valid;
  logic [5:0]  distance_write_address;
  logic [27:0] distance_write_entry;

  assign distance_fill_code   = {distance_index[5:0], 3'b000};
  assign distance_fill_length = short_length(distance_fill_code, distance_limit, 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_distance_valid     <= 1'b0;
      distance_write_valid <= 1'b0;
    end else begin
      a_distance_valid     <= (state == STATE_FILL) && !distance_index[6];
      distance_write_valid <= a_distance_valid;
    end
    a_distance_index       <= distance_index[5:0];
    a_distance_length      <= distance_fill_length;
    a_distance_rank        <= distance_rank(distance_fill_code, distance_fill_length, distance_offset);
    distance_write_address <= {<<{a_distance_index}};
    distance_write_entry   <= distance_table_entry(a_distance_length, distance_symbol, 1'b0);
  end

  // --------------------------------------------------------------------------
  // Long codes, canonical compare, list read, then entry a cycle later each
  // --------------------------------------------------------------------------

  logic [14:0]       long_code;
  logic [15:10]      literal_below;
  logic [15:10]      literal_first;
  logic [15:7]       distance_below;
  logic [15:7]       distance_first;
  logic [3:0]        literal_length_next;
  logic [8:0]        literal_rank_next;
  logic [3:0]        distance_length_next;
  logic [4:0]        distance_rank_next;
  logic [3:0]        long_length;
  logic [8:0]        long_rank;
  logic              long_is_distance;
  logic [8:0]        long_symbol;
  logic [4:0]        long_distance_symbol;
  logic [3:0]        long_symbol_length;
  logic              long_symbol_is_distance;

  // A long code is longer than the first-level index, 9 bits for lit/len and
  // 6 for distance, so only the longer lengths are compared. The justified
  // limits rise with the length for any table built without error, so the
  // code length is the first length whose limit lies above the code, and the
  // fields of that length are merged with OR. The rank of every length is
  // summed beside the compare.
  always_comb begin
    long_code = {<<{long_bits}};
    for (int bits = 10; bits <= 15; bits++) begin
      literal_below[bits] = ({1'b0, long_code} < (literal_limit[bits] << (15 - bits)));
    end
    for (int bits = 7; bits <= 15; bits++) begin
      distance_below[bits] = ({1'b0, long_code} < (distance_limit[bits] << (15 - bits)));
    end
    literal_first[10] = literal_below[10];
    for (int bits = 11; bits <= 15; bits++) begin
      literal_first[bits] = literal_below[bits] && !literal_below[bits - 1];
    end
    distance_first[7] = distance_below[7];
    for (int bits = 8; bits <= 15; bits++) begin
      distance_first[bits] = distance_below[bits] && !distance_below[bits - 1];
    end

    // lit/len fields
    literal_length_next = '0;
    literal_rank_next   = '0;
    for (int bits = 10; bits <= 15; bits++) begin
      if (literal_first[bits]) begin
        literal_length_next = literal_length_next | 4'(bits);
        literal_rank_next   = literal_rank_next | (literal_offset[bits] + 9'(long_code >> (15 - bits)));
      end
    end

    // distance fields, the rank wrapping at 32
    distance_length_next = '0;
    distance_rank_next   = '0;
    for (int bits = 7; bits <= 15; bits++) begin
      if (distance_first[bits]) begin
        distance_length_next = distance_length_next | 4'(bits);
        distance_rank_next   = distance_rank_next | (distance_offset[bits] + 5'(long_code >> (15 - bits)));
      end
    end
  end

  always_ff @(posedge clk) begin
    long_length      <= long_distance ? distance_length_next : literal_length_next;
    long_is_distance <= long_distance;
    long_rank        <= long_distance ? {4'b0, distance_rank_next} : literal_rank_next;
  end

  // one list read port, shared by the fill and the long codes
  // The list keeps eight bits. Symbols 256 and up sort last among their
  // length, so bit 8 follows from the rank where they start.
  logic [8:0] list_rank;
  logic [3:0] list_length;
  logic [8:0] high_rank;

  always_comb begin
    list_rank   = build_busy ? read_rank : long_rank;
    list_length = build_busy ? read_length : long_length;
    high_rank   = '1;
    for (int bits = 1; bits <= 15; bits++) begin
      if (list_length == 4'(bits)) begin
        high_rank = literal_high_rank[bits];
      end
    end
    list_symbol = {(list_rank >= high_rank), literal_list[list_rank]};
  end

  assign distance_symbol = distance_list[build_busy ? a_distance_rank : long_rank[4:0]];

  always_ff @(posedge clk) begin
    long_symbol             <= list_symbol;
    long_distance_symbol    <= distance_symbol;
    long_symbol_length      <= long_length;
    long_symbol_is_distance <= long_is_distance;
    long_entry              <= long_symbol_is_distance ? distance_table_entry(long_symbol_length, long_distance_symbol, 1'b1)
                                                       : literal_length_entry(long_symbol_length, long_symbol, 1'b1);
  end

  // --------------------------------------------------------------------------
  // Build sequence
  // --------------------------------------------------------------------------

  logic fill_drained;

  assign fill_issue   = (state == STATE_FILL) && !fill_index[8];
  assign fill_drained = fill_index[8] && !length_valid && !a_valid && !b_valid && !c_valid && !d_valid && !write_valid
                     && distance_index[6] && !a_distance_valid && !distance_write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      counter      <= '0;
      error_seen   <= 1'b0;
      fixed_build  <= 1'b0;
      fixed_loaded <= 1'b0;
      build_done   <= 1'b0;
      build_error  <= 1'b0;
    end else begin
      build_done  <= 1'b0;
      build_error <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (build_start) begin
            state         <= STATE_LIMITS;
            counter       <= 9'd1;
            error_seen    <= 1'b0;
            fixed_build   <= build_fixed;
            fixed_loaded  <= 1'b0;
            literal_code  <= '0;
            literal_base  <= '0;
            distance_code <= '0;
            distance_base <= '0;
          end
        end

        // first code, limit and list offset of each length
        STATE_LIMITS: begin
          for (int bits = 1; bits <= 15; bits++) begin
            if (counter[3:0] == 4'(bits)) begin
              literal_limit[bits]  <= literal_sum[15:0] & 16'((17'd1 << (bits + 1)) - 17'd1);
              distance_limit[bits] <= distance_sum[15:0] & 16'((17'd1 << (bits + 1)) - 17'd1);
            end
          end
          literal_offset[counter[3:0]]  <= literal_base - literal_code[8:0];
          literal_next[counter[3:0]]    <= literal_base;
          distance_offset[counter[3:0]] <= distance_base[4:0] - distance_code[4:0];
          distance_next[counter[3:0]]   <= distance_base;
          literal_code                  <= literal_sum << 1;
          distance_code                 <= distance_sum << 1;
          literal_base                  <= literal_base + literal_count[counter[3:0]];
          distance_base                 <= distance_base + distance_count[counter[3:0]];
          if (limit_error) begin
            error_seen <= 1'b1;
          end
          counter <= counter + 9'd1;
          if (counter[3:0] == 4'd15) begin
            state <= STATE_CHECK;
          end
        end

        // last length and completeness
        STATE_CHECK: begin
          counter <= '0;
          if (check_error || error_seen) begin
            state       <= STATE_IDLE;
            build_done  <= 1'b1;
            build_error <= 1'b1;
          end else begin
            state <= STATE_SORT;
          end
        end

        // counting sort of the code-length store into symbol lists
        STATE_SORT: begin
          if (store_length != 4'd0) begin
            if (counter < 9'd288) begin
              literal_list[literal_next[store_length]] <= counter[7:0];
              literal_next[store_length]               <= literal_next[store_length] + 9'd1;
            end else begin
              distance_list[distance_next[store_length][4:0]] <= 5'(counter - 9'd288);
              distance_next[store_length]                     <= distance_next[store_length] + 6'd1;
            end
          end
          if (counter == 9'd256) begin
            literal_high_rank <= literal_next;
          end
          counter <= counter + 9'd1;
          if (counter == 9'd319) begin
            counter <= '0;
            state   <= STATE_FILL;
          end
        end

        STATE_FILL: begin
          if (fill_drained) begin
            state        <= STATE_IDLE;
            build_done   <= 1'b1;
            fixed_loaded <= fixed_build;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_FILL) begin
      fill_index     <= '0;
      distance_index <= '0;
    end else begin
      if (advance && !fill_index[8]) begin
        fill_index <= fill_index + 9'd1;
      end
      if (!distance_index[6]) begin
        distance_index <= distance_index + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table memories
  // --------------------------------------------------------------------------

  logic [31:0] literal_low_read;
  logic [31:0] literal_high_read;

  sram_256x32 literal_low_table (
    .clk   (clk),
    .ce    (write_valid | read_enable),
    .we    (write_valid),
    .addr  (write_valid ? write_address : read_index),
    .wdata ({4'b0000, write_low}),
    .rdata (literal_low_read)
  );

  sram_256x32 literal_high_table (
    .clk   (clk),
    .ce    (write_valid | read_enable),
    .we    (write_valid),
    .addr  (write_valid ? write_address : read_index),
    .wdata ({4'b0000, write_high}),
    .rdata (literal_high_read)
  );

  sram_64x28 distance_table (
    .clk   (clk),
    .ce    (distance_write_valid | read_enable),
    .we    (distance_write_valid),
    .addr  (distance_write_valid ? distance_write_address : read_index[5:0]),
    .wdata (distance_write_entry),
    .rdata (distance_entry)
  );

  assign literal_entry_low  = literal_low_read[27:0];
  assign literal_entry_high = literal_high_read[27:0];

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------
  assign busy = (state != STATE_IDLE) || build_done;

endmodule

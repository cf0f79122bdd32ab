// ----------------------------------------------------------------------------
// bit_aligner.sv  64-bit look-ahead over the chunk's segment beats
// ----------------------------------------------------------------------------
module bit_aligner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chunk_clear,
  input  logic         chunk_open,
  input  logic         flush,
  output logic         flush_done,

  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic         head_last,
  input  logic [127:0] head_data,
  output logic         head_pop,

  input  logic [5:0]   consume,
  input  logic         seek,
  input  logic [19:0]  seek_position,

  output logic [63:0]  look,
  output logic         enough,
  output logic         ended,
  output logic [8:0]   available,
  output logic [19:0]  position
);

  // --------------------------------------------------------------------------
  // Two-beat ring
  // --------------------------------------------------------------------------
  // Bits [read_position, write_position) are valid. A seek may move the read
  // position past the loaded beats, so fill is signed and beats that end
  // before the read position are loaded and passed over.

  logic [127:0]       slot_low;
  logic [127:0]       slot_high;
  logic [19:0]        read_position;
  logic [19:0]        write_position;
  logic signed [20:0] fill;
  logic               last_loaded;

  logic               load;
  logic               discard;
  logic [19:0]        write_next;
  logic [255:0]       ring;

  // Deferred carries
  // The late consume changes only the low six bits of the read position and
  // of fill in its cycle. Their carry and borrow are held, and the upper
  // parts take them in the next cycle, so the upper parts and the compares on
  // them start from registers.
  logic [13:0]        read_upper;
  logic [5:0]         read_low;
  logic               read_carry;
  logic signed [14:0] fill_upper;
  logic [5:0]         fill_low;
  logic               fill_borrow;

  // Each sum bit takes the AND (or for a decrement the NOR) of the bits below
  // it, which keeps the selects below from being merged into ripple adders.
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] result;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = value[bit_index] ^ (&(value | ~((16'd1 << bit_index) - 16'd1)));
    end
    return result;
  endfunction

  function automatic logic [15:0] decrement(input logic [15:0] value);
    logic [15:0] result;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = value[bit_index] ^ ~(|(value & ((16'd1 << bit_index) - 16'd1)));
    end
    return result;
  endfunction

  logic [13:0]        read_up;
  logic [14:0]        fill_down;
  logic [14:0]        fill_up;
  logic [14:0]        fill_up_two;
  logic [13:0]        read_upper_now;
  logic [14:0]        fill_upper_now;
  logic [14:0]        fill_upper_next;
  logic [6:0]         read_low_next;
  logic [6:0]         fill_low_next;
  logic               fill_over_64;
  logic               fill_over_192;
  logic signed [20:0] fill_seek;

  // present values
  always_comb begin
    read_up        = 14'(increment({2'b00, read_upper}));
    read_upper_now = ({14{read_carry}} & read_up) | ({14{!read_carry}} & read_upper);
    read_position  = {read_upper_now, read_low};

    fill_down      = 15'(decrement({1'b0, fill_upper}));
    fill_up        = 15'(increment({1'b0, fill_upper}));
    fill_up_two    = {14'(increment({2'b00, fill_upper[14:1]})), fill_upper[0]};
    fill_upper_now = ({15{fill_borrow}} & fill_down) | ({15{!fill_borrow}} & fill_upper);
    fill           = {fill_upper_now, fill_low};

    // at least 64 and 192 bits, with the held borrow
    fill_over_64  = fill_borrow ? (fill_upper >= 15'sd2) : (fill_upper >= 15'sd1);
    fill_over_192 = fill_borrow ? (fill_upper >= 15'sd4) : (fill_upper >= 15'sd3);
  end

  // next values, a loaded beat adding 2 to the upper part of fill
  always_comb begin
    read_low_next   = {1'b0, read_low} + {1'b0, consume};
    fill_low_next   = {1'b0, fill_low} - {1'b0, consume};
    fill_upper_next = ({15{!load &&  fill_borrow}} & fill_down)
                    | ({15{!load && !fill_borrow}} & fill_upper)
                    | ({15{ load &&  fill_borrow}} & fill_up)
                    | ({15{ load && !fill_borrow}} & fill_up_two);
    fill_seek       = $signed({1'b0, write_next}) - $signed({1'b0, seek_position});
  end

  assign load       = chunk_open && !last_loaded && head_valid && (head_kind == 2'd1) && (fill <= 21'sd128);
  assign discard    = flush && !last_loaded && head_valid && (head_kind == 2'd1);
  assign head_pop   = load || discard;
  assign write_next = write_position + (load ? 20'd128 : 20'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_clear) begin
      read_upper     <= '0;
      read_low       <= '0;
      read_carry     <= 1'b0;
      write_position <= '0;
      fill_upper     <= '0;
      fill_low       <= '0;
      fill_borrow    <= 1'b0;
      last_loaded    <= 1'b0;
    end else begin
      if (load) begin
        if (write_position[7]) begin
          slot_high <= head_data;
        end else begin
          slot_low  <= head_data;
        end
      end
      if (head_pop) begin
        last_loaded <= head_last;
      end
      write_position <= write_next;
      if (seek) begin
        read_upper  <= seek_position[19:6];
        read_low    <= seek_position[5:0];
        read_carry  <= 1'b0;
        fill_upper  <= fill_seek[20:6];
        fill_low    <= fill_seek[5:0];
        fill_borrow <= 1'b0;
      end else begin
        read_upper  <= read_upper_now;
        read_low    <= read_low_next[5:0];
        read_carry  <= read_low_next[6];
        fill_upper  <= fill_upper_next;
        fill_low    <= fill_low_next[5:0];
        fill_borrow <= fill_low_next[6];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Look-ahead register
  // --------------------------------------------------------------------------
  // The ring is rotated to the read position from registers, and the late
  // consume shifts the result last. A beat loaded in this cycle is missing
  // from the next look-ahead, so enough then counts only the bits loaded
  // before it. After a seek the look-ahead is not valid for one cycle.

  logic [238:0] step_128;
  logic [174:0] step_64;
  logic [142:0] step_32;
  logic [126:0] step_16;
  logic [118:0] step_8;
  logic [114:0] step_4;
  logic [112:0] step_2;
  logic [111:0] window;
  logic [94:0]  shift_32;
  logic [78:0]  shift_16;
  logic [70:0]  shift_8;
  logic [66:0]  shift_4;
  logic [64:0]  shift_2;
  logic [63:0]  look_next;
  logic         loaded;
  logic         sought;

  // rotate from the widest step down, keeping the bits of the largest consume
  always_comb begin
    ring     = {slot_high, slot_low};
    step_128 = read_position[7] ? {ring[110:0], ring[255:128]} : ring[238:0];
    step_64  = read_position[6] ? step_128[238:64] : step_128[174:0];
    step_32  = read_position[5] ? step_64[174:32]  : step_64[142:0];
    step_16  = read_position[4] ? step_32[142:16]  : step_32[126:0];
    step_8   = read_position[3] ? step_16[126:8]   : step_16[118:0];
    step_4   = read_position[2] ? step_8[118:4]    : step_8[114:0];
    step_2   = read_position[1] ? step_4[114:2]    : step_4[112:0];
    window   = read_position[0] ? step_2[112:1]    : step_2[111:0];
  end

  // consume, at most 48 bits
  always_comb begin
    shift_32  = consume[5] ? {15'd0, window[111:32]} : window[94:0];
    shift_16  = consume[4] ? shift_32[94:16] : shift_32[78:0];
    shift_8   = consume[3] ? shift_16[78:8]  : shift_16[70:0];
    shift_4   = consume[2] ? shift_8[70:4]   : shift_8[66:0];
    shift_2   = consume[1] ? shift_4[66:2]   : shift_4[64:0];
    look_next = consume[0] ? shift_2[64:1]   : shift_2[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_clear) begin
      loaded <= 1'b0;
      sought <= 1'b0;
    end else begin
      loaded <= load;
      sought <= seek;
    end
    look <= look_next;
  end

  assign enough     = !sought && (loaded ? fill_over_192 : (last_loaded || fill_over_64));
  assign ended      = last_loaded;
  assign available  = (fill < 21'sd0) ? 9'd0 : ((fill > 21'sd511) ? 9'd511 : fill[8:0]);
  assign position   = read_position;
  assign flush_done = last_loaded;

endmodule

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

  // carry select after the late consume
  // The upper parts do not wait for consume, and the carry or borrow of the
  // low six bits chooses between them.
  logic [6:0]         position_low;
  logic [13:0]        position_up;
  logic [20:0]        fill_base;
  logic [6:0]         fill_low;
  logic [14:0]        fill_down;
  logic [19:0]        position_next;
  logic signed [20:0] fill_next;

  always_comb begin
    position_low  = {1'b0, read_position[5:0]} + {1'b0, consume};
    position_up   = read_position[19:6] + 14'd1;
    position_next = {position_low[6] ? position_up : read_position[19:6], position_low[5:0]};

    fill_base = fill + (load ? 21'sd128 : 21'sd0);
    fill_low  = {1'b0, fill_base[5:0]} - {1'b0, consume};
    fill_down = fill_base[20:6] - 15'd1;
    fill_next = {fill_low[6] ? fill_down : fill_base[20:6], fill_low[5:0]};
  end

  assign load       = chunk_open && !last_loaded && head_valid && (head_kind == 2'd1) && (fill <= 21'sd128);
  assign discard    = flush && !last_loaded && head_valid && (head_kind == 2'd1);
  assign head_pop   = load || discard;
  assign write_next = write_position + (load ? 20'd128 : 20'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_clear) begin
      read_position  <= '0;
      write_position <= '0;
      fill           <= '0;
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
        read_position <= seek_position;
        fill          <= $signed({1'b0, write_next}) - $signed({1'b0, seek_position});
      end else begin
        read_position <= position_next;
        fill          <= fill_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Look-ahead
  // --------------------------------------------------------------------------

  // rotate from the widest step down, keeping only the bits still needed
  logic [190:0] step_128;
  logic [126:0] step_64;
  logic [94:0]  step_32;
  logic [78:0]  step_16;
  logic [70:0]  step_8;
  logic [66:0]  step_4;
  logic [64:0]  step_2;

  always_comb begin
    ring     = {slot_high, slot_low};
    step_128 = read_position[7] ? {ring[62:0], ring[255:128]} : ring[190:0];
    step_64  = read_position[6] ? step_128[190:64] : step_128[126:0];
    step_32  = read_position[5] ? step_64[126:32]  : step_64[94:0];
    step_16  = read_position[4] ? step_32[94:16]   : step_32[78:0];
    step_8   = read_position[3] ? step_16[78:8]    : step_16[70:0];
    step_4   = read_position[2] ? step_8[70:4]     : step_8[66:0];
    step_2   = read_position[1] ? step_4[66:2]     : step_4[64:0];
    look     = read_position[0] ? step_2[64:1]     : step_2[63:0];
  end

  assign ended     = last_loaded;
  assign enough    = last_loaded || (fill >= 21'sd64);
  assign available = (fill < 21'sd0) ? 9'd0 : ((fill > 21'sd511) ? 9'd511 : fill[8:0]);
  assign position  = read_position;
  assign flush_done = last_loaded;

endmodule

// ----------------------------------------------------------------------------
// feed_buffer.sv  Lane input FIFO of 16 beats with credit return
// ----------------------------------------------------------------------------
module feed_buffer (
  input  logic         clk,
  input  logic         pin_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         feed_valid,
  input  logic [1:0]   feed_kind,
  input  logic         feed_last,
  input  logic [127:0] feed_data,
  output logic         feed_credit,

  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic         head_last,
  output logic [127:0] head_data,
  input  logic         head_pop,

  output logic         pat_valid,
  input  logic         pat_ready,
  output logic         pat_first,
  output logic         pat_last,
  output logic [127:0] pat_data,

  output logic         busy
);

  localparam logic [1:0] KIND_PATTERN = 2'd2;
  localparam logic [1:0] KIND_UNUSED  = 2'd3;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // These run on the lane's root clock, so that a beat opens the front end's
  // clock gate from a register and never from the pin itself.
  logic         input_valid;
  logic [1:0]   input_kind;
  logic         input_last;
  logic [127:0] input_data;

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= feed_valid;
    end
    input_kind <= feed_kind;
    input_last <= feed_last;
    input_data <= feed_data;
  end

  // --------------------------------------------------------------------------
  // Beat storage
  // --------------------------------------------------------------------------
  // The sender holds at most 16 credits, so the FIFO never overflows.

  logic [15:0][1:0]   entry_kind;
  logic [15:0]        entry_last;
  logic [15:0][127:0] entry_data;
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [15:0]        head_select;
  logic [4:0]         count;
  logic               occupied;
  logic               drop;
  logic               pattern_pop;
  logic               pop;

  // narrow head fields
  // A one-hot copy of the read pointer selects the kind and last flags, so the
  // pop decisions do not wait behind the wide data multiplexer.
  always_comb begin
    head_kind = '0;
    head_last = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      if (head_select[slot]) begin
        head_kind = head_kind | entry_kind[slot];
        head_last = head_last | entry_last[slot];
      end
    end
  end

  assign occupied    = (count != 5'd0);
  assign head_data   = entry_data[read_pointer];
  assign head_valid  = occupied && (head_kind != KIND_PATTERN) && (head_kind != KIND_UNUSED);
  assign drop        = occupied && (head_kind == KIND_UNUSED);
  assign pat_valid   = occupied && (head_kind == KIND_PATTERN);
  assign pat_last    = head_last;
  assign pat_data    = head_data;
  assign pattern_pop = pat_valid && pat_ready;
  assign pop         = (head_valid && head_pop) || pattern_pop || drop;

  // Each entry has a clock gate of its own, since ASAP7 flip-flops have no
  // enable and a multiplexer on every stored bit would cost a cell each.
  // Scan shift opens the gates.
  logic [15:0] entry_clk;

  for (genvar slot = 0; slot < 16; slot++) begin : g_entry
    clock_gate gate (
      .clk         (clk),
      .enable      (input_valid && (write_pointer == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [1:0]   kind;
    logic         last;
    logic [127:0] data;

    always_ff @(posedge entry_clk[slot]) begin
      kind <= input_kind;
      last <= input_last;
      data <= input_data;
    end

    assign entry_kind[slot] = kind;
    assign entry_last[slot] = last;
    assign entry_data[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_select   <= 16'd1;
      count         <= '0;
      feed_credit   <= 1'b0;
      pat_first     <= 1'b1;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
        head_select  <= {head_select[14:0], head_select[15]};
      end
      count       <= count + {4'b0, input_valid} - {4'b0, pop};
      feed_credit <= pop;
      if (pattern_pop) begin
        pat_first <= pat_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------
  assign busy = input_valid || occupied || feed_credit;

endmodule

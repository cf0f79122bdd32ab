// ----------------------------------------------------------------------------
// gate_idle_monitor.sv  Lane clock gates closing when their groups idle
// ----------------------------------------------------------------------------
module gate_idle_monitor (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] enable,
  input  logic [3:0] gated_clk,
  input  logic [3:0] work,
  input  logic       transfer,
  input  logic       idle_tail
);

  // ==========================================================================
  // Bounds
  // ==========================================================================
  localparam int    GATES           = 4;
  localparam string NAMES [GATES]   = '{"front", "back", "dfa", "summary"};

  // Open cycles after the group's last work: the front and back hold counters
  localparam int    HOLD [GATES]    = '{3, 3, 0, 0};

  // Last pin transfer to every gate closed, once every chunk is released and
  // every summary taken: port register, the bank's two remote read stages,
  // then the back end's hold
  localparam int    DRAIN           = 6;

  localparam int    MESSAGES        = 8;

  // ==========================================================================
  // Gated clock edges
  // ==========================================================================
  int edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : count
    always @(posedge gated_clk[gate]) begin
      edges[gate]++;
    end
  end

  // ==========================================================================
  // Idle checks
  // ==========================================================================
  // Sampled at the falling edge, when the enables are settled and the edge
  // that the previous cycle's enable let through has already been counted.
  bit     armed          = 1'b0;
  bit     sampled        = 1'b0;
  longint cycle          = 0;
  int     violations     = 0;
  int     quiet_pins     = 0;
  int     tail_cycles    = 0;
  int     tail_drained   = 0;
  bit     tail_before    = 1'b0;
  int     edges_seen     [GATES];
  bit     enable_before  [GATES];
  bit     closed_before  [GATES];
  int     quiet          [GATES];
  int     closings       [GATES];
  int     closed_cycles  [GATES];
  int     tail_closed    [GATES];

  task automatic violation(input string message);
    violations++;
    if (violations <= MESSAGES) begin
      $display("GATE FAIL %s (cycle %0d)", message, cycle);
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;

    for (int gate = 0; gate < GATES; gate++) begin
      int  passed;
      bit  closed;
      passed           = edges[gate] - edges_seen[gate];
      edges_seen[gate] = edges[gate];

      // Previous cycle: enable low and no gated edge at its end
      if (sampled) begin
        if (!enable_before[gate] && passed != 0) begin
          violation($sformatf("%s gated clock pulsed with its enable low", NAMES[gate]));
        end
        closed = !enable_before[gate] && passed == 0;
        if (closed) begin
          closed_cycles[gate]++;
          closings[gate] += int'(!closed_before[gate]);
          tail_closed[gate] += int'(tail_before);
        end
        closed_before[gate] = closed;
      end

      // Current cycle: open no longer than the hold after the group's work
      quiet[gate] = (rst_n !== 1'b1 || work[gate] !== 1'b0) ? 0 : quiet[gate] + 1;
      if (armed && enable[gate] !== 1'b0 && quiet[gate] > HOLD[gate]) begin
        violation($sformatf("%s gate open %0d cycles after its group's last work (bound %0d)",
                            NAMES[gate], quiet[gate], HOLD[gate]));
      end
      enable_before[gate] = (enable[gate] !== 1'b0);
    end

    // Idle tail: nothing owed, and every gate shut once the pins drain
    quiet_pins = (transfer !== 1'b0) ? 0 : quiet_pins + 1;
    if (armed && idle_tail) begin
      tail_cycles++;
      if (quiet_pins >= DRAIN) begin
        tail_drained++;
        for (int gate = 0; gate < GATES; gate++) begin
          if (enable[gate] !== 1'b0) begin
            violation($sformatf("%s gate open in the idle tail %0d cycles after the last pin transfer (bound %0d)",
                                NAMES[gate], quiet_pins, DRAIN));
          end
        end
      end
    end
    tail_before = armed && idle_tail;

    // The first reset makes every state known
    sampled = armed;
    armed   = armed || rst_n === 1'b0;
  end

  // ==========================================================================
  // Run summary
  // ==========================================================================
  final begin
    int missing;
    missing = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      $display("GATE %-8s closings %6d  closed cycles %8d  idle tail %4d", NAMES[gate], closings[gate],
               closed_cycles[gate], tail_closed[gate]);
    end
    if (tail_drained == 0) begin
      $display("GATE FAIL no idle tail observed (%0d tail cycles, none %0d cycles after a pin transfer)", tail_cycles, DRAIN);
      missing++;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (closings[gate] == 0 || tail_closed[gate] == 0) begin
        $display("GATE FAIL %s gate never seen closed%s", NAMES[gate], closings[gate] == 0 ? "" : " in the idle tail");
        missing++;
      end
    end
    if (violations > MESSAGES) begin
      $display("GATE FAIL %0d more violations", violations - MESSAGES);
    end
    if (violations == 0 && missing == 0) begin
      $display("GATE PASS %0d cycles, %0d in the idle tail", cycle, tail_cycles);
    end
  end

endmodule

// ============================================================================
// Gated lane of the lane bench
// ============================================================================
// The work terms are taken from the units' own requests rather than from the
// lane's enables or the front end's busy, so that a term stuck in that logic
// shows as a gate left open.
bind lane_tb gate_idle_monitor gate_monitor (
  .core_clk  (core_clk),
  .rst_n     (dut.rst_n),
  .enable    ({dut.summary_enable, dut.dfa_enable, dut.back_enable, dut.front_enable}),
  .gated_clk ({dut.summary_clk, dut.dfa_clk, dut.back_clk, dut.front_clk}),
  .work      ({dut.summary_busy || dut.end_load || dut.record_load,
               dut.scan_avail || dut.pat_valid || dut.dfa_busy,
               dut.back.busy || dut.dfa_busy,
               dut.front.feed_busy || dut.front.parser_busy || dut.front.builder_busy || dut.front.decoder_busy}),
  .transfer  (feed_valid || fill_valid || bank_read || chunk_release || summary_take),
  .idle_tail (idle_tail)
);

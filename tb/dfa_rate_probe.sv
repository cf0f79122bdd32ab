// ----------------------------------------------------------------------------
// dfa_rate_probe.sv  Bytes scanned by each lane's DFA engine
// ----------------------------------------------------------------------------

// ============================================================================
// Engine counts
// ============================================================================
package dfa_rate;

  timeunit      1ns;
  timeprecision 1ps;

  localparam int ENGINES_MAX = 16;

  int      engines = 0;
  string   path         [ENGINES_MAX];
  int      chunks       [ENGINES_MAX];
  longint  scanned      [ENGINES_MAX];
  longint  window_bytes [ENGINES_MAX];
  realtime window_first [ENGINES_MAX];
  realtime window_last  [ENGINES_MAX];

  function automatic int attach(input string name);
    if (engines >= ENGINES_MAX) begin
      return -1;
    end
    path[engines] = name;
    engines++;
    return engines - 1;
  endfunction

  function automatic void clear(input int engine);
    chunks[engine]       = 0;
    scanned[engine]      = 0;
    window_bytes[engine] = 0;
  endfunction

  // The window opens at the first pair of the engine's second chunk, so that
  // the start of the stream stays out of it
  function automatic void take(input int engine, input int count, input bit chunk_start);
    if (chunk_start) begin
      chunks[engine]++;
    end
    scanned[engine] += longint'(count);
    if (chunks[engine] >= 2) begin
      if (window_bytes[engine] == 0) begin
        window_first[engine] = $realtime;
      end
      window_bytes[engine] += longint'(count);
      window_last[engine]   = $realtime;
    end
  endfunction

endpackage

// ============================================================================
// Probe in each engine
// ============================================================================
module dfa_rate_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        read_issue,
  input logic        second_out,
  input logic [13:0] position
);

  int engine = -1;

  initial begin
    engine = dfa_rate::attach($sformatf("%m"));
  end

  // A pair issue carries two bytes, one when it ends an odd chunk
  always @(posedge clk) begin
    if (engine >= 0) begin
      if (rst_n !== 1'b1) begin
        dfa_rate::clear(engine);
      end else if (read_issue === 1'b1) begin
        dfa_rate::take(engine, (second_out === 1'b1) ? 1 : 2, position == 14'd0);
      end
    end
  end

endmodule

// ============================================================================
// Report at the end of the run
// ============================================================================
// The engines run on the gated DFA clock, so a window is timed in ns and
// converted with the core period measured on the ungated core clock.
module dfa_rate_report (
  input logic core_clk
);

  realtime edge_before = 0.0;
  realtime period      = 0.0;

  always @(posedge core_clk) begin
    if (edge_before > 0.0) begin
      period = $realtime - edge_before;
    end
    edge_before = $realtime;
  end

`ifdef DFA_RATE_THROTTLE
  // Self-test build only: the workload takes the bench's +stall stream stalls,
  // which the bench applies to its stalling tests alone
  initial begin
    wait (scanner_tb.setup_done);
    scanner_tb.stall_active = (scanner_tb.stall_percent > 0);
  end
`endif

  final begin
    longint record_bytes;
    longint cycles;

    record_bytes = 0;
    for (int index = 0; index < scanner_tb.ordered_count; index++) begin
      record_bytes += longint'(scanner_tb.out_length[scanner_tb.ordered_records[index][63:52]]);
    end
    $display("DFA period %0.4f ns", period);
    $display("DFA records %0d of %0d taken, %0d bytes", scanner_tb.ordered_seen, scanner_tb.ordered_count, record_bytes);

    // Window of each engine, first and last byte inclusive
    for (int engine = 0; engine < dfa_rate::engines; engine++) begin
      cycles = 0;
      if (dfa_rate::window_bytes[engine] > 0 && period > 0.0) begin
        cycles = longint'($floor((dfa_rate::window_last[engine] - dfa_rate::window_first[engine]) / period + 0.5)) + 1;
      end
      $display("DFA engine %s chunks %0d scanned %0d window %0d cycles %0d", dfa_rate::path[engine],
               dfa_rate::chunks[engine], dfa_rate::scanned[engine], dfa_rate::window_bytes[engine], cycles);
    end
    $display("DFA engines %0d", dfa_rate::engines);
  end

endmodule

bind dfa_engine dfa_rate_probe rate_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .read_issue (read_issue),
  .second_out (second_out),
  .position   (position)
);

bind scanner_tb dfa_rate_report rate_report (
  .core_clk (core_clk)
);

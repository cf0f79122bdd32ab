// ----------------------------------------------------------------------------
// scanner_tb.sv  System testbench of the Deflate scanner
// ----------------------------------------------------------------------------

module scanner_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Reset lengths in cycles of the reset input's own clock, and the minimum low time in ns
  localparam int  RESET_MIN_CYCLES   = 3;
  localparam real RESET_MIN_NS       = 4.0;
  localparam int  RESET_LONG_CYCLES  = 24;

  // Fabric cycles from a reset port falling until both fabric outputs must be low
  localparam int  RESET_ENTRY_CYCLES = 4;

  // Cycles of its own clock that a domain's reset is held past its synchronizer, so neither
  // domain leaves reset sooner after its reset input rises
  localparam int  RESET_HOLD_CYCLES  = 15;

  localparam real CORE_PERIOD_NS     = 1.176;
  localparam real FABRIC_PERIOD_NS   = 1.000;

  localparam int  STREAM_DEPTH       = 1 << 18;
  localparam int  RECORD_DEPTH       = 1 << 14;
  localparam int  LANES              = 8;
  localparam int  HANG_CYCLES        = 40000;
  localparam int  DRAIN_CYCLES       = 300;
  localparam int  RESULT_HOLD_IDLE   = 2000;
  localparam int  PROBE_BYTES_MAX    = 100;

  // Result bursts, hold length in fabric cycles and records taken between holds
  localparam int  BURST_HOLD_CYCLES  = 400;
  localparam int  BURST_FIRST        = 3;
  localparam int  BURST_NEXT         = 5;
  localparam int  BURST_COUNT        = 6;
  localparam int  BURST_CHUNKS       = 48;

  // Chunks of a probe under test_mode, one more than the lanes so that every lane takes one
  localparam int  TEST_MODE_CHUNKS   = 9;

  localparam int  CORE               = 0;
  localparam int  FABRIC             = 1;
  localparam int  BOTH               = 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         stream_valid = 1'b0;
  logic [127:0] stream_data  = '0;
  logic         stream_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_ready = 1'b0;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [71:0]  scan_in      = '0;
  logic [71:0]  scan_out;

  deflate_scanner dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_ready (stream_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string  test_name     = "workload";
  string  case_dir      = "tests/cases";
  string  case_name     = "";
  int     seed          = 1;
  int     stall_percent = 0;
  int     max_errors    = 4;
  int     error_count   = 0;
  real    core_period   = CORE_PERIOD_NS;
  real    fabric_period = FABRIC_PERIOD_NS;
  real    fabric_phase  = 0.0;
  real    timeout_us    = 2000.0;
  bit     setup_done    = 1'b0;

  longint core_cycle    = 0;
  longint fabric_cycle  = 0;

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("seq %0d np %0b oe %0b ie %0b bc %0b bh %0b start %0d end %0d count %0d first %0d last %0d",
                     record[63:52], record[51], record[50], record[49], record[48], record[47],
                     record[46:43], record[42:39], record[38:26], record[25:13], record[12:0]);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (time %0t, fabric cycle %0d, core cycle %0d)", message, $realtime, fabric_cycle, core_cycle);
    if (error_count >= max_errors) begin
      finish_run();
    end
  endtask

  function automatic real random_fraction();
    return real'($urandom_range(999)) / 1000.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock takes +period_ns, the fabric clock keeps the ratio of the two periods
  initial begin
    real period;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period   = period;
      fabric_period = period * FABRIC_PERIOD_NS / CORE_PERIOD_NS;
    end

    // Stalling runs hold back stream and result beats at random, a quarter of the cycles by default
    if (stall_percent == 0 && test_name inside {"stored_fixed", "headers", "odd_multi", "errors", "order", "backref_runs", "reset_mid"}) begin
      stall_percent = 25;
    end

    // The latency lock holds for the listed runs with no setting changed from the plusargs
    timing_locked = test_name inside {"workload", "english", "literal_heavy", "no_flush"} &&
                    core_period > 0.999 * CORE_PERIOD_NS && core_period < 1.001 * CORE_PERIOD_NS;
    foreach (TIMING_SETTINGS[index]) begin
      if ($test$plusargs(TIMING_SETTINGS[index])) begin
        timing_locked = 1'b0;
      end
    end
    void'($value$plusargs("timing_lock=%d", timing_locked));

    void'($urandom(seed));
    fabric_phase = random_fraction() * core_period;
    scan_in      = {$urandom, $urandom, $urandom};

    // reset_min starts from the power-up state with the core reset alone
    if (test_name == "reset_min") begin
      fabric_rst_n = 1'b1;
    end
    $display("TEST %s seed %0d core %0.3f ns fabric %0.3f ns phase %0.3f ns stall %0d%%",
             test_name, seed, core_period, fabric_period, fabric_phase, stall_percent);
    setup_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (setup_done);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  initial begin
    wait (setup_done);
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.1f us", timeout_us));
    finish_run();
  end

  // ==========================================================================
  // Traffic store
  // ==========================================================================

  // Bit 128 of a beat and bit 64 of a record mark entries that the files did not fill
  logic [128:0] stream_beats [STREAM_DEPTH];
  logic [64:0]  record_lines [RECORD_DEPTH];
  logic [13:0]  out_length   [4096];

  logic [63:0]  ordered_records [RECORD_DEPTH];
  logic [63:0]  set_records     [RECORD_DEPTH];
  bit           set_taken       [RECORD_DEPTH];
  longint       record_core_cycle [RECORD_DEPTH];
  realtime      record_time       [RECORD_DEPTH];

  int           beat_count    = 0;
  int           ordered_count = 0;
  int           set_count     = 0;
  string        traffic_name  = "";

  task automatic clear_traffic();
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream_beats[i] = {1'b1, 128'b0};
    end
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record_lines[i] = {1'b1, 64'b0};
    end
    for (int i = 0; i < 4096; i++) begin
      out_length[i] = '0;
    end
    beat_count    = 0;
    ordered_count = 0;
    set_count     = 0;
  endtask

  // Descriptor lengths by seq, for the scan rate
  task automatic index_descriptors();
    int index;
    index = 0;
    while (index < beat_count) begin
      logic [127:0] header;
      header = stream_beats[index][127:0];
      case (header[3:0])
        4'd1, 4'd3: begin
          index = index + 1 + int'(header[15:8]);
        end
        4'd2: begin
          if (index + 1 < beat_count) begin
            out_length[header[43:32]] = stream_beats[index + 1][13:0];
          end
          index = index + 2;
        end
        default: begin
          index = index + 1;
        end
      endcase
    end
  endtask

  task automatic split_records();
    int line;
    line = 0;
    while (line < RECORD_DEPTH && !record_lines[line][64]) begin
      if (record_lines[line][50]) begin
        set_records[set_count] = record_lines[line][63:0];
        set_count++;
      end else begin
        ordered_records[ordered_count] = record_lines[line][63:0];
        ordered_count++;
      end
      line++;
    end
  endtask

  // ==========================================================================
  // Latency lock
  // ==========================================================================

  // A locked run compares the core cycle, counted from the first beat taken, at which each in-order
  // record is taken with tests/cases/timing/<case>.timing, recorded from the frozen RTL. This is the
  // only check that sees a fill read granted a cycle late with the same records.
  localparam string TIMING_SETTINGS [4] = '{"dir=", "case=", "seed=", "stall="};

  // Beats and records cross between the asynchronous clocks, where the
  // final netlist's clock tree moved one record by a cycle (run R31)
  localparam int    TIMING_SLACK        = 2;

  bit          timing_locked = 1'b0;
  bit          timing_loaded = 1'b0;
  logic [32:0] timing_lines [RECORD_DEPTH];
  int          timing_count  = 0;
  longint      record_latency [RECORD_DEPTH];

  task automatic load_timing(input string name);
    string path;
    path = {case_dir, "/timing/", name, ".timing"};
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      timing_lines[i] = {1'b1, 32'b0};
    end
    $readmemh(path, timing_lines);
    timing_count = 0;
    while (timing_count < RECORD_DEPTH && !timing_lines[timing_count][32]) begin
      timing_count++;
    end
    timing_loaded = (timing_count == ordered_count);
    if (!timing_loaded) begin
      fail($sformatf("latency lock %s holds %0d records, the case %0d", path, timing_count, ordered_count));
    end
  endtask

  task automatic check_latency(input int index, input longint seen);
    record_latency[index] = seen;
    if (timing_locked && timing_loaded) begin
      assert (seen <= longint'(timing_lines[index][31:0]) + TIMING_SLACK &&
              seen + TIMING_SLACK >= longint'(timing_lines[index][31:0]))
        else fail($sformatf("%s: record %0d taken %0d core cycles after the first beat, locked at %0d (+-%0d)",
                            traffic_name, index, seen, timing_lines[index][31:0], TIMING_SLACK));
    end
  endtask

  task automatic report_latency();
    for (int index = 0; index < ordered_seen; index++) begin
      $display("TIMING %s %0d %h", traffic_name, index, 32'(record_latency[index]));
    end
    if (timing_locked) begin
      assert (timing_loaded && ordered_seen == timing_count)
        else fail($sformatf("%s: %0d records taken, the latency lock holds %0d", traffic_name, ordered_seen, timing_count));
      $display("TIMING lock checked on %0d records of %s", timing_count, traffic_name);
    end else begin
      $display("TIMING lock off");
    end
  endtask

  task automatic load_case(input string name);
    clear_traffic();
    $readmemh({case_dir, "/", name, ".stream.hex"}, stream_beats);
    $readmemh({case_dir, "/", name, ".results.hex"}, record_lines);
    while (beat_count < STREAM_DEPTH && !stream_beats[beat_count][128]) begin
      beat_count++;
    end
    split_records();
    index_descriptors();
    traffic_name = name;
    if (beat_count == 0 || ordered_count + set_count == 0) begin
      fail($sformatf("case %s: %0d beats and %0d records read from %s", name, beat_count, ordered_count + set_count, case_dir));
      finish_run();
    end
    timing_loaded = 1'b0;
    if (timing_locked) begin
      load_timing(name);
    end
  endtask

  // ==========================================================================
  // Probe traffic built by the bench
  // ==========================================================================

  // A probe is a random pattern and stored-block chunks whose records the bench computes
  logic [63:0]  pattern_rows [256];
  logic [15:0]  pattern_accept = '0;
  int           pattern_states = 1;
  logic [15:0]  probe_seq      = '0;
  logic [7:0]   probe_bytes [PROBE_BYTES_MAX];
  int           probe_anchor   = 0;

  task automatic add_beat(input logic [127:0] beat);
    stream_beats[beat_count] = {1'b0, beat};
    beat_count++;
  endtask

  function automatic logic [127:0] header_beat(input int kind, input int beats, input bit last, input logic [15:0] seq);
    logic [127:0] header;
    header        = '0;
    header[3:0]   = 4'(kind);
    header[15:8]  = 8'(beats);
    header[16]    = last;
    header[47:32] = seq;
    return header;
  endfunction

  task automatic make_pattern();
    pattern_states = 2 + $urandom_range(10);
    pattern_accept = '0;
    for (int state = 0; state < pattern_states; state++) begin
      pattern_accept[state] = ($urandom_range(99) < 30);
    end
    for (int row = 0; row < 256; row++) begin
      for (int state = 0; state < 16; state++) begin
        pattern_rows[row][4 * state +: 4] = 4'($urandom_range(pattern_states - 1));
      end
    end
  endtask

  task automatic add_pattern();
    logic [127:0] beat;
    add_beat(header_beat(1, 129, 1'b0, 16'd0));
    beat        = '0;
    beat[4:0]   = 5'(pattern_states);
    beat[31:16] = pattern_accept;
    add_beat(beat);
    for (int k = 1; k <= 128; k++) begin
      add_beat({pattern_rows[2 * k - 1], pattern_rows[2 * k - 2]});
    end
  endtask

  // Record of a chunk of probe_bytes[0 +: length] scanned from start_state
  function automatic logic [63:0] probe_record(input logic [15:0] seq, input int length, input int start_state, input bit has_pattern);
    logic [63:0] record;
    int          state;
    int          count;
    int          first;
    int          last;
    state  = start_state;
    count  = 0;
    first  = 0;
    last   = 0;
    record = '0;
    record[63:52] = seq[11:0];
    record[46:43] = 4'(start_state);
    if (!has_pattern) begin
      record[51]    = 1'b1;
      record[42:39] = 4'(start_state);
      return record;
    end
    for (int offset = 0; offset < length; offset++) begin
      state = int'(pattern_rows[probe_bytes[offset]][4 * state +: 4]);
      if (pattern_accept[state]) begin
        if (count == 0) begin
          first = offset;
        end
        last  = offset;
        count = (count < 8191) ? count + 1 : count;
      end
    end
    record[42:39] = 4'(state);
    record[38:26] = 13'(count);
    record[25:13] = 13'(first);
    record[12:0]  = 13'(last);
    return record;
  endfunction

  // One stored block: BFINAL, BTYPE 00, pad to the byte, LEN, NLEN, raw bytes
  task automatic add_stored_chunk(input bit file_start, input bit final_block, input int length,
                                  input int start_state, input bit has_pattern, output int end_state);
    logic [7:0]   stored [PROBE_BYTES_MAX + 5];
    logic [127:0] beat;
    logic [63:0]  record;
    int           total;
    int           beats;

    for (int offset = 0; offset < length; offset++) begin
      probe_bytes[offset] = ($urandom_range(3) == 0) ? 8'($urandom_range(255)) : 8'($urandom_range(3));
    end
    stored[0] = {7'd0, final_block};
    stored[1] = 8'(length);
    stored[2] = 8'(length >> 8);
    stored[3] = ~stored[1];
    stored[4] = ~stored[2];
    for (int offset = 0; offset < length; offset++) begin
      stored[5 + offset] = probe_bytes[offset];
    end
    total = length + 5;
    beats = (total + 15) / 16;

    // Descriptor
    add_beat(header_beat(2, 1, 1'b0, probe_seq));
    beat            = '0;
    beat[13:0]      = 14'(length);
    beat[56]        = file_start;
    beat[127:112]   = probe_seq;
    add_beat(beat);

    // Segment
    add_beat(header_beat(3, beats, 1'b1, probe_seq));
    for (int index = 0; index < beats; index++) begin
      beat = '0;
      for (int lane_byte = 0; lane_byte < 16; lane_byte++) begin
        if (16 * index + lane_byte < total) begin
          beat[8 * lane_byte +: 8] = stored[16 * index + lane_byte];
        end
      end
      add_beat(beat);
    end

    record = probe_record(probe_seq, length, start_state, has_pattern);
    ordered_records[ordered_count] = record;
    ordered_count++;
    out_length[probe_seq[11:0]] = 14'(length);
    end_state = int'(record[42:39]);
    probe_seq++;
  endtask

  // Optional chunks before any pattern, then a pattern and chunks that follow it
  task automatic build_probe(input int bare_chunks, input int pattern_chunks);
    int state;
    clear_traffic();
    probe_seq = 16'($urandom);
    state     = 0;
    for (int chunk = 0; chunk < bare_chunks; chunk++) begin
      add_stored_chunk(chunk == 0, 1'b0, 1 + $urandom_range(PROBE_BYTES_MAX - 1), state, 1'b0, state);
    end
    if (pattern_chunks > 0) begin
      make_pattern();
      add_pattern();
      state = 0;
    end
    for (int chunk = 0; chunk < pattern_chunks; chunk++) begin
      if (chunk == pattern_chunks - 1) begin
        probe_anchor = beat_count;
      end
      add_stored_chunk(chunk == 0, chunk == pattern_chunks - 1, 1 + $urandom_range(PROBE_BYTES_MAX - 1),
                       state, 1'b1, state);
    end
    traffic_name = "probe";
  endtask

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  int     beat_index      = 0;
  bit     driver_hold     = 1'b1;
  bit     stall_active    = 1'b0;
  int     gate_index      = -1;
  int     gate_records    = 0;
  int     anchor_index    = -1;
  bit     anchor_hit      = 1'b0;
  longint anchor_cycle    = 0;
  longint last_beat_cycle = 0;
  longint first_beat_core = 0;

  int     ordered_seen    = 0;
  int     set_seen        = 0;

  // Beats taken while a reset is pending are not counted, so the stream restarts at beat 0
  always @(posedge fabric_clk) begin
    bit offer;
    if (stream_valid && stream_ready && !driver_hold) begin
      if (beat_index == 0) begin
        first_beat_core = core_cycle;
      end
      if (beat_index == anchor_index) begin
        anchor_hit   = 1'b1;
        anchor_cycle = fabric_cycle;
      end
      beat_index++;
      last_beat_cycle = fabric_cycle;
    end

    offer = beat_index < beat_count;
    if (beat_index == gate_index && ordered_seen < gate_records) begin
      offer = 1'b0;
    end
    if (!driver_hold && stall_active && stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      offer = 1'b0;
    end
    stream_valid <= offer;
    stream_data  <= stream_beats[beat_index][127:0];
  end

  // ==========================================================================
  // Result checker
  // ==========================================================================

  bit     checker_hold      = 1'b1;
  longint last_record_cycle = 0;

  task automatic check_record(input logic [63:0] record);
    bit found;
    if (record[50]) begin
      found = 1'b0;
      for (int index = 0; index < set_count; index++) begin
        if (!found && !set_taken[index] && set_records[index] == record) begin
          set_taken[index] = 1'b1;
          found            = 1'b1;
        end
      end
      if (found) begin
        set_seen++;
      end else begin
        fail($sformatf("%s: unexpected order-error record %h (%s)", traffic_name, record, record_text(record)));
      end
    end else if (ordered_seen >= ordered_count) begin
      fail($sformatf("%s: extra record %h (%s) after all %0d records", traffic_name, record, record_text(record), ordered_count));
    end else begin
      if (record != ordered_records[ordered_seen]) begin
        fail($sformatf("%s: record %0d expected %h (%s) seen %h (%s)", traffic_name, ordered_seen,
                       ordered_records[ordered_seen], record_text(ordered_records[ordered_seen]),
                       record, record_text(record)));
      end
      record_core_cycle[ordered_seen] = core_cycle;
      record_time[ordered_seen]       = $realtime;
      check_latency(ordered_seen, core_cycle - first_beat_core);
      ordered_seen++;
    end
  endtask

  // A result hold keeps result_ready low until the stream has stopped for RESULT_HOLD_IDLE cycles,
  // so that records back up through the result FIFO into the stitcher
  bit result_hold = 1'b0;

  // Result bursts fill the result FIFO while its read side waits at read pointers 1, 4, 9, 14, 19,
  // 24 and 29, which covers every residue of four, and take the records of a burst between holds
  bit burst_mode  = 1'b0;
  int burst_index = 0;
  int burst_left  = 0;
  int burst_wait  = 0;

  always @(posedge fabric_clk) begin
    bit burst_ready;
    if (result_valid && result_ready && !checker_hold) begin
      check_record(result_data);
      last_record_cycle = fabric_cycle;
      if (burst_left > 0) begin
        burst_left--;
      end
    end

    // Burst step
    burst_ready = 1'b1;
    if (burst_mode && !checker_hold && burst_index <= BURST_COUNT && burst_left == 0) begin
      if (burst_wait < BURST_HOLD_CYCLES) begin
        burst_wait++;
        burst_ready = 1'b0;
      end else if (burst_index < BURST_COUNT) begin
        burst_left  = (burst_index == 0) ? BURST_FIRST : BURST_NEXT;
        burst_wait  = 0;
        burst_index++;
      end else begin
        burst_index++;
      end
    end
    if (result_hold && !checker_hold && (fabric_cycle - last_beat_cycle > RESULT_HOLD_IDLE || beat_index >= beat_count)) begin
      $display("RESULT HOLD released at beat %0d of %0d, fabric cycle %0d", beat_index, beat_count, fabric_cycle);
      result_hold = 1'b0;
    end
    if (result_hold && !checker_hold) begin
      result_ready <= 1'b0;
    end else if (burst_mode && !checker_hold && burst_index <= BURST_COUNT) begin
      result_ready <= burst_ready;
    end else if (checker_hold || !stall_active || stall_percent == 0) begin
      result_ready <= 1'b1;
    end else begin
      result_ready <= ($urandom_range(99) >= stall_percent);
    end
  end

  task automatic arm_checker();
    ordered_seen = 0;
    set_seen     = 0;
    for (int index = 0; index < RECORD_DEPTH; index++) begin
      set_taken[index] = 1'b0;
    end
  endtask

  function automatic bit traffic_done();
    return beat_index >= beat_count && ordered_seen >= ordered_count && set_seen >= set_count;
  endfunction

  // ==========================================================================
  // Port rules
  // ==========================================================================

  int  core_low_cycles   = 0;
  int  fabric_low_cycles = 0;
  int  core_fall_age     = 0;
  int  fabric_fall_age   = 0;
  int  since_reset       = 0;
  bit  result_waiting    = 1'b0;
  logic [63:0] result_held = '0;

  always @(posedge fabric_clk) begin
    bit in_reset;

    // A reset shorter than the entry time is checked at the entry time alone
    in_reset = core_low_cycles >= RESET_ENTRY_CYCLES || fabric_low_cycles >= RESET_ENTRY_CYCLES ||
               core_fall_age == RESET_ENTRY_CYCLES || fabric_fall_age == RESET_ENTRY_CYCLES;

    // Outputs low in reset
    assert (!(in_reset && stream_ready))
      else fail("stream_ready high while a reset is applied");
    assert (!(in_reset && result_valid))
      else fail("result_valid high while a reset is applied");

    // Record held until taken
    if (result_waiting && since_reset > 2 * RESET_ENTRY_CYCLES) begin
      assert (result_valid && result_data == result_held)
        else fail($sformatf("result record %h withdrawn or changed to %h before result_ready", result_held, result_data));
    end
    result_waiting = result_valid && !result_ready && !checker_hold;
    result_held    = result_data;

    core_fall_age     = (!core_rst_n && core_low_cycles == 0)     ? 1 : (core_fall_age > 0)   ? core_fall_age + 1   : 0;
    fabric_fall_age   = (!fabric_rst_n && fabric_low_cycles == 0) ? 1 : (fabric_fall_age > 0) ? fabric_fall_age + 1 : 0;
    core_low_cycles   = core_rst_n   ? 0 : core_low_cycles + 1;
    fabric_low_cycles = fabric_rst_n ? 0 : fabric_low_cycles + 1;
    since_reset       = (core_rst_n && fabric_rst_n) ? since_reset + 1 : 0;
  end

  // ==========================================================================
  // Hang watchdog
  // ==========================================================================

  longint restart_cycle = 0;

  always @(posedge fabric_clk) begin
    longint progress;
    progress = (last_beat_cycle > last_record_cycle) ? last_beat_cycle : last_record_cycle;
    progress = (restart_cycle > progress) ? restart_cycle : progress;
    if (!driver_hold && !traffic_done() && fabric_cycle - progress > HANG_CYCLES) begin
      fail($sformatf("%s: no progress for %0d fabric cycles, beat %0d of %0d sent, record %0d of %0d and %0d of %0d order errors seen",
                     traffic_name, HANG_CYCLES, beat_index, beat_count, ordered_seen, ordered_count, set_seen, set_count));
      finish_run();
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Holds the driver and the checker, applies the reset, and restarts on the traffic
  // that restart_case or restart_probe selects at the moment the reset falls
  string restart_case   = "";
  int    restart_bare   = 0;
  int    restart_chunks = 2;
  bit    restart_gate   = 1'b0;

  task automatic prepare_restart();
    if (restart_case != "") begin
      load_case(restart_case);
    end else begin
      build_probe(restart_bare, restart_chunks);
    end
    gate_index   = -1;
    anchor_index = -1;
    if (restart_gate && restart_case == "") begin
      gate_index   = probe_anchor;
      gate_records = ordered_count - 1;
      anchor_index = beat_count - 1;
    end
    anchor_hit  = 1'b0;
    beat_index  = 0;
    arm_checker();
  endtask

  task automatic apply_reset(input int which, input int cycles);
    real    core_length;
    real    fabric_length;
    real    skew;
    longint fall_cycle;
    core_length   = real'(cycles) * core_period;
    fabric_length = real'(cycles) * fabric_period;
    skew          = random_fraction() * fabric_period;

    // Under test_mode each domain follows its own reset port. The fabric reset is held until the core
    // reset has been released, so the fabric ports stay closed until both domains run.
    if (test_mode && which == BOTH) begin
      fabric_length = core_length;
    end

    driver_hold  = 1'b1;
    checker_hold = 1'b1;
    prepare_restart();

    fork
      begin
        if (which != FABRIC) begin
          core_rst_n = 1'b0;
          fall_cycle = fabric_cycle;
          #(core_length);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (which != CORE) begin
          if (which == BOTH) begin
            #(skew);
          end
          fabric_rst_n = 1'b0;
          fall_cycle   = fabric_cycle;
          #(fabric_length);
          fabric_rst_n = 1'b1;
        end
      end
    join

    // A reset shorter than the entry time may let transfers through until it takes effect
    while (fabric_cycle < fall_cycle + RESET_ENTRY_CYCLES) begin
      @(posedge fabric_clk);
    end

    // The restarted stream is offered in the first cycle after the reset and its entry time
    restart_cycle = fabric_cycle;
    driver_hold   = 1'b0;
    checker_hold  = 1'b0;
  endtask

  task automatic wait_done(input string what);
    while (!traffic_done()) begin
      @(posedge fabric_clk);
    end
    $display("DONE %s: %0d beats, %0d records, %0d order-error records, fabric cycle %0d",
             what, beat_count, ordered_count, set_count, fabric_cycle);
    fabric_cycles(DRAIN_CYCLES);
  endtask

  task automatic run_case(input string name, input int which, input int cycles);
    restart_case = name;
    #(random_fraction() * core_period);
    apply_reset(which, cycles);
    wait_done(name);
    report_latency();
  endtask

  task automatic run_probe(input int bare, input int chunks, input int which, input int cycles);
    restart_case   = "";
    restart_bare   = bare;
    restart_chunks = chunks;
    restart_gate   = 1'b0;
    #(random_fraction() * core_period);
    apply_reset(which, cycles);
    wait_done("probe");
  endtask

  // Probe with the result port held in bursts, so the result FIFO runs full from several read pointers
  task automatic run_result_bursts();
    burst_mode  = 1'b1;
    burst_index = 0;
    burst_left  = 0;
    burst_wait  = 0;
    run_probe(0, BURST_CHUNKS, BOTH, RESET_LONG_CYCLES);
    $display("BURSTS %0d holds of %0d fabric cycles done", burst_index, BURST_HOLD_CYCLES);
    if (burst_index <= BURST_COUNT) begin
      fail($sformatf("probe ended after %0d of %0d result bursts", burst_index, BURST_COUNT));
    end
    burst_mode = 1'b0;
  endtask

  // Test-mode capture, with scan_en low and test_mode high. The resets then come from the ports
  // without their synchronizers and every clock gate is open, and every lane takes a chunk.
  task automatic run_test_mode();
    test_mode = 1'b1;
    run_probe(1, TEST_MODE_CHUNKS, BOTH, RESET_LONG_CYCLES);
    test_mode = 1'b0;
  endtask

  // Core clock edges, for the rate window
  realtime core_edge_first = 0.0;
  realtime core_edge_last  = 0.0;
  longint  core_edges      = 0;

  always @(posedge core_clk) begin
    if (core_edges == 0) begin
      core_edge_first = $realtime;
    end
    core_edge_last = $realtime;
    core_edges++;
  end

  // Core cycles between the writes of two records, from their arrival times. A record is written at
  // a core edge and taken a fixed delay plus less than one fabric period later, so the arrival
  // phases of all records within the core period leave an empty arc of at least one minus the period
  // ratio. A cut in that arc maps each arrival back to its own core edge. The count is resolved when
  // every arc wide enough to hold the cut gives the same count.
  task automatic write_cycles(input int first, input int last, output longint cycles, output bit resolved);
    real    period;
    real    least_gap;
    real    phases [$];
    real    gap;
    real    cut;
    longint count;
    int     cuts;
    period    = (core_edges > 1) ? (core_edge_last - core_edge_first) / real'(core_edges - 1) : core_period;
    least_gap = 1.0 - fabric_period / core_period - 0.01;
    for (int index = 0; index < ordered_seen; index++) begin
      phases.push_back(record_time[index] / period - $floor(record_time[index] / period));
    end
    phases.sort();

    cycles   = 0;
    cuts     = 0;
    resolved = 1'b1;
    for (int index = 0; index < phases.size(); index++) begin
      gap = (index + 1 < phases.size()) ? phases[index + 1] - phases[index] : phases[0] + 1.0 - phases[index];
      if (gap >= least_gap) begin
        cut   = phases[index] + gap / 2.0;
        count = longint'($floor(record_time[last] / period - cut)) - longint'($floor(record_time[first] / period - cut));
        if (cuts > 0 && count != cycles) begin
          resolved = 1'b0;
        end
        cycles = (count > cycles) ? count : cycles;
        cuts++;
      end
    end
    if (cuts == 0) begin
      resolved = 1'b0;
    end
  endtask

  // Scan rate over the whole rounds of eight records after the first round, in which every lane is
  // busy. It takes the bytes of records LANES to the last record of the last whole round over the core
  // cycles between the writes of record LANES-1 and that record. A case of fewer rounds is timed from
  // its first beat to its last record arrival, within a core cycle. The figure is rounded down, so a
  // window one core cycle longer than its bytes at 16 a cycle reads below 16.000.
  task automatic report_rate(input string label, input bit figure);
    int     first;
    int     last;
    longint bytes;
    longint cycles;
    longint arrivals;
    bit     resolved;
    real    rate;
    if (ordered_count >= 2 * LANES) begin
      first = LANES - 1;
      last  = (ordered_count / LANES) * LANES - 1;
    end else begin
      first = -1;
      last  = ordered_count - 1;
    end
    bytes = 0;
    for (int index = first + 1; index <= last; index++) begin
      bytes += longint'(out_length[ordered_records[index][63:52]]);
    end
    arrivals = record_core_cycle[last] - ((first < 0) ? first_beat_core : record_core_cycle[first]);
    cycles   = arrivals;
    resolved = 1'b1;
    if (first >= 0) begin
      write_cycles(first, last, cycles, resolved);
    end
    rate = (cycles > 0) ? real'(bytes) / real'(cycles) : 0.0;
    $display("RATE %s: %0d bytes in %0d core cycles (records %0d to %0d, arrivals %0d core cycles apart), %0.4f bytes per cycle",
             label, bytes, cycles, first + 1, last, arrivals, rate);
    // Stalls can leave no single cut. The window then counts one cycle more than the
    // arrivals, the most that their quantization can hide, so the figure can only read low.
    if (!resolved) begin
      cycles = arrivals + 1;
      rate   = real'(bytes) / real'(cycles);
      $display("RATE %s: record arrival phases leave no single cut, window counted as %0d core cycles, %0.4f bytes per cycle",
               label, cycles, rate);
    end
    if (figure) begin
      $display("FIGURE bytes_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
      $display("FIGURE cycles %0d", cycles);
    end
  endtask

  // Reset in mid-traffic, then the restarted case with an access in its first cycle
  task automatic reset_in_traffic(input string name, input int which, input int cycles);
    int trigger;
    trigger = beat_count / 4 + $urandom_range(beat_count / 2);
    while (beat_index < trigger) begin
      @(posedge fabric_clk);
    end
    #(random_fraction() * fabric_period);
    $display("RESET %s alone at beat %0d of %s", (which == CORE) ? "core" : (which == FABRIC) ? "fabric" : "both", beat_index, traffic_name);
    restart_case = name;
    apply_reset(which, cycles);
  endtask

  // Reset that falls a set number of fabric cycles after the anchor beat of a gated probe
  task automatic reset_after_anchor(input int which, input int offset);
    while (!anchor_hit) begin
      @(posedge fabric_clk);
    end
    fabric_cycles(offset);
    #(random_fraction() * fabric_period);
    apply_reset(which, RESET_MIN_CYCLES);
  endtask

  task automatic sweep_transfers();
    int stream_window;
    int result_window;
    int delay;
    stream_window = 10;
    result_window = 10;
    void'($value$plusargs("stream_window=%d", stream_window));
    void'($value$plusargs("result_window=%d", result_window));

    // Calibration: fabric cycles from the last beat of a probe to its last record
    restart_case   = "";
    restart_bare   = 0;
    restart_chunks = 2;
    restart_gate   = 1'b1;
    apply_reset(BOTH, RESET_MIN_CYCLES);
    while (ordered_seen < ordered_count) begin
      @(posedge fabric_clk);
    end
    delay = int'(last_record_cycle - anchor_cycle);
    $display("CALIBRATION last beat to last record: %0d fabric cycles", delay);

    for (int which = CORE; which <= BOTH; which++) begin
      for (int offset = 0; offset <= stream_window; offset++) begin
        reset_after_anchor(which, offset);
      end
      for (int offset = delay - result_window; offset <= delay; offset++) begin
        reset_after_anchor(which, (offset < 0) ? 0 : offset);
      end
      $display("SWEEP %s reset: %0d stream and %0d result offsets", (which == CORE) ? "core" : (which == FABRIC) ? "fabric" : "both",
               stream_window + 1, result_window + 1);
    end
    wait_done("probe after sweep");
  endtask

  // ==========================================================================
  // Port closing at a minimum-length reset
  // ==========================================================================

  // From the first fabric edge after the reset input falls, no beat may be taken and result_valid
  // must stay low until the first beat taken once both domains can be out of reset. The host offers
  // the header of a pattern packet from the first cycle after the input rises and holds it.
  localparam int ENTRY_CHUNKS      = 2;
  localparam int ENTRY_WAIT_CYCLES = 4000;

  bit      entry_watch   = 1'b0;
  int      entry_edge    = 0;
  int      entry_open    = 0;
  realtime entry_open_ns = 0.0;
  string   entry_label   = "";
  string   entry_early   = "";
  string   entry_results = "";

  always @(posedge fabric_clk) begin
    if (entry_watch) begin
      entry_edge++;
      if (result_valid) begin
        if (entry_results == "") begin
          fail($sformatf("%s: result_valid high at fabric edge %0d after the fall, before the stream port opened",
                         entry_label, entry_edge));
        end
        entry_results = {entry_results, $sformatf(" %0d", entry_edge)};
      end
      if (stream_valid && stream_ready) begin
        if ($realtime < entry_open_ns) begin
          if (entry_early == "") begin
            fail($sformatf("%s: beat taken at fabric edge %0d after the fall, before both domains can be out of reset",
                           entry_label, entry_edge));
          end
          entry_early = {entry_early, $sformatf(" %0d", entry_edge)};
        end else begin
          entry_open  = entry_edge;
          entry_watch = 1'b0;
        end
      end
    end
  end

  // One reset alone, falling the given fraction of the reference clock's period before one of its
  // rising edges, held for length_ns or, at 0, for 3 cycles of its own clock
  task automatic reset_entry(input int which, input int reference, input real lead, input real length_ns = 0.0);
    real    length;
    real    reference_period;
    real    own_period;
    longint limit;

    own_period       = (which == CORE) ? core_period : fabric_period;
    reference_period = (reference == CORE) ? core_period : fabric_period;
    length           = (length_ns > 0.0) ? length_ns : real'(RESET_MIN_CYCLES) * own_period;
    entry_label      = $sformatf("%s reset of %0.3f ns falling %0.3f ns before a %s edge", (which == CORE) ? "core" : "fabric",
                                 length, lead * reference_period, (reference == CORE) ? "core" : "fabric");

    // Pattern and chunks, nothing offered until the reset input rises
    build_probe(0, ENTRY_CHUNKS);
    arm_checker();
    beat_index    = 0;
    gate_index    = 0;
    gate_records  = 1;
    anchor_index  = -1;
    anchor_hit    = 1'b0;
    driver_hold   = 1'b0;
    checker_hold  = 1'b0;
    entry_early   = "";
    entry_results = "";
    entry_open    = 0;

    if (reference == CORE) begin
      @(posedge core_clk);
    end else begin
      @(posedge fabric_clk);
    end
    #((1.0 - lead) * reference_period);

    entry_edge    = 0;
    entry_open_ns = $realtime + 1.0e9;
    entry_watch   = 1'b1;
    if (which == CORE) begin
      core_rst_n = 1'b0;
    end else begin
      fabric_rst_n = 1'b0;
    end
    #(length);
    if (which == CORE) begin
      core_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
    end

    // Header beat offered as the input rises
    entry_open_ns = $realtime + real'(RESET_HOLD_CYCLES) * own_period;
    restart_cycle = fabric_cycle;
    gate_index    = -1;
    stream_data   = stream_beats[0][127:0];
    stream_valid  = 1'b1;

    limit = fabric_cycle + ENTRY_WAIT_CYCLES;
    while ((entry_watch || !traffic_done()) && fabric_cycle < limit) begin
      @(posedge fabric_clk);
    end
    $display("ENTRY %s: header taken at fabric edge %0d after the fall, port closed until %0.3f ns after the fall, early beats at edges [%s ], result_valid at edges [%s ]",
             entry_label, entry_open, length + real'(RESET_HOLD_CYCLES) * own_period, entry_early, entry_results);
    if (entry_watch) begin
      entry_watch = 1'b0;
      fail($sformatf("%s: header beat not taken within %0d fabric cycles", entry_label, ENTRY_WAIT_CYCLES));
    end
    if (!traffic_done()) begin
      fail($sformatf("%s: %0d of %0d beats taken, %0d of %0d records after %0d fabric cycles", entry_label,
                     beat_index, beat_count, ordered_seen, ordered_count, ENTRY_WAIT_CYCLES));
    end
    fabric_cycles(DRAIN_CYCLES);

    // A failed case leaves a broken stream, so the next starts from a long reset
    if (!traffic_done()) begin
      run_probe(0, ENTRY_CHUNKS, BOTH, RESET_LONG_CYCLES);
    end
  endtask

  // Fall phases as fractions of the reference clock's period
  task automatic sweep_reset_entry();
    reset_entry(FABRIC, FABRIC, 0.27);
    reset_entry(FABRIC, FABRIC, 0.05);
    reset_entry(FABRIC, FABRIC, 0.75);
    reset_entry(FABRIC, CORE,   0.27);
    reset_entry(FABRIC, CORE,   0.80);
    reset_entry(CORE,   CORE,   0.27);
    reset_entry(CORE,   CORE,   0.05);
    reset_entry(CORE,   CORE,   0.90);
    reset_entry(CORE,   FABRIC, 0.27);
    reset_entry(CORE,   FABRIC, 0.60);

    // The minimum low time of design specification 5.4
    reset_entry(FABRIC, FABRIC, 0.27, RESET_MIN_NS);
    reset_entry(FABRIC, FABRIC, 0.05, RESET_MIN_NS);
    reset_entry(CORE,   FABRIC, 0.27, RESET_MIN_NS);
    reset_entry(CORE,   CORE,   0.05, RESET_MIN_NS);
  endtask

  // Pattern alone, then no stream for a set number of core cycles, the state in which the idle
  // power is measured
  localparam int IDLE_CORE_CYCLES = 4000;

  bit idle_window = 1'b0;

  task automatic run_idle(input int cycles);
    restart_case   = "";
    restart_bare   = 0;
    restart_chunks = 0;
    restart_gate   = 1'b0;
    #(random_fraction() * core_period);
    apply_reset(BOTH, RESET_LONG_CYCLES);

    make_pattern();
    add_pattern();
    traffic_name = "idle pattern";
    wait_done(traffic_name);

    idle_window = 1'b1;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    idle_window = 1'b0;
    $display("IDLE %0d core cycles without stream, pattern of %0d states loaded, core cycle %0d",
             cycles, pattern_states, core_cycle);
  endtask

  always @(posedge fabric_clk) begin
    if (idle_window) begin
      if ($isunknown({result_valid, result_data})) begin
        fail($sformatf("idle: result port unknown (valid %b data %h)", result_valid, result_data));
      end else if (result_valid) begin
        fail($sformatf("idle: record %h (%s) without stream", result_data, record_text(result_data)));
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    wait (setup_done);
    #(random_fraction() * core_period);

    case (test_name)
      "workload", "english", "literal_heavy", "no_flush": begin
        run_case((case_name != "") ? case_name : test_name, BOTH, RESET_LONG_CYCLES);
        report_rate(test_name, test_name == "workload");

        // Bank contention, copier writes held back by the previous chunk's scan
        if (test_name == "literal_heavy" && case_name == "") begin
          run_case("buffered_copies", CORE, RESET_LONG_CYCLES);
        end
      end

      "errors", "order", "backref_runs": begin
        stall_active = 1'b1;
        result_hold  = (test_name == "order");
        run_case((case_name != "") ? case_name : test_name, BOTH, RESET_LONG_CYCLES);
        if (test_name == "order") begin
          run_result_bursts();
        end

        // A final block that ends before out_len must end its chunk
        if (test_name == "errors" && case_name == "") begin
          run_case("final_block", CORE, RESET_LONG_CYCLES);

          // Releases owed for two chunks of one lane
          run_case("late_release", FABRIC, RESET_LONG_CYCLES);
        end

        // Copy sources through short chunks
        if (test_name == "backref_runs" && case_name == "") begin
          run_case("spanning_copies", CORE, RESET_LONG_CYCLES);
        end
      end

      "stored_fixed": begin
        stall_active = 1'b1;
        run_case("stored", BOTH, RESET_LONG_CYCLES);
        run_case("fixed", FABRIC, RESET_LONG_CYCLES);
      end

      "headers": begin
        stall_active = 1'b1;
        run_case("max_header", BOTH, RESET_LONG_CYCLES);
        run_case("bad_header_len", CORE, RESET_LONG_CYCLES);

        // Fixed tables built after a dynamic header that stopped in its code lengths
        run_case("fixed_rebuild", FABRIC, RESET_LONG_CYCLES);
      end

      "odd_multi": begin
        stall_active = 1'b1;
        run_case("odd_length", BOTH, RESET_LONG_CYCLES);
        run_case("multi_file", FABRIC, RESET_LONG_CYCLES);
      end

      "reset_mid": begin
        stall_active = 1'b1;
        if (case_name == "") begin
          case_name = "workload";
        end
        restart_case = case_name;
        apply_reset(BOTH, RESET_LONG_CYCLES);
        reset_in_traffic(case_name, CORE, RESET_LONG_CYCLES);
        reset_in_traffic(case_name, FABRIC, RESET_LONG_CYCLES);
        wait_done(case_name);

        // From idle: the pattern must be gone, so the first chunks report no_pattern
        run_probe(2, 2, CORE, RESET_LONG_CYCLES);
        run_probe(2, 2, FABRIC, RESET_LONG_CYCLES);
      end

      "reset_min": begin
        // From the start state left by power-up, one reset alone at its minimum length
        run_probe(1, 2, CORE, RESET_MIN_CYCLES);
        run_probe(1, 2, FABRIC, RESET_MIN_CYCLES);
        run_probe(1, 2, BOTH, RESET_MIN_CYCLES);
        sweep_reset_entry();
        sweep_transfers();
        run_test_mode();
      end

      "idle": begin
        run_idle(IDLE_CORE_CYCLES);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule

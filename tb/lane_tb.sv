// ----------------------------------------------------------------------------
// lane_tb.sv  Testbench of one scanner lane
// ----------------------------------------------------------------------------

module lane_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Tracks of the lane's default DFA_STATES, which the bench cannot override
  localparam int  DFA_STATES      = 16;

  localparam int  RESET_CYCLES    = 8;
  // Cycles of core_rst_n low after which every lane output must be idle
  localparam int  RESET_LATENCY   = 4;

  localparam int  FEED_CREDITS    = 16;
  localparam int  FILL_CREDITS    = 4;
  localparam int  BANK_LATENCY    = 3;
  localparam int  FILL_SETTLE     = 8;
  localparam int  SUMMARY_GAP     = 2;
  localparam int  SUMMARY_TIMEOUT = 64;
  // Longest hold of a late take, for chunks that the lane cannot finish while the DFA waits on the summary
  localparam int  LATE_HOLD       = 20000;
  localparam int  STRAY_PERCENT   = 10;
  localparam int  HANG_CYCLES     = 40000;
  localparam int  DRAIN_CYCLES    = 200;

  localparam int  BEAT_DEPTH      = 1 << 16;
  localparam int  CHUNK_DEPTH     = 64;
  localparam int  WORDS           = 1024;

  localparam real CORE_PERIOD_NS  = 1.176;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk          = 1'b0;
  logic         core_rst_n        = 1'b0;
  logic         test_mode         = 1'b0;
  logic         scan_en           = 1'b0;
  logic [7:0]   scan_in           = '0;
  logic [7:0]   scan_out;
  logic         feed_valid        = 1'b0;
  logic [1:0]   feed_kind         = '0;
  logic         feed_last         = 1'b0;
  logic [127:0] feed_data         = '0;
  logic         feed_credit;
  logic         bank_read         = 1'b0;
  logic [9:0]   bank_addr         = '0;
  logic [63:0]  bank_data;
  logic         fill_valid        = 1'b0;
  logic [9:0]   fill_addr         = '0;
  logic [63:0]  fill_data         = '0;
  logic [7:0]   fill_mask         = '0;
  logic         fill_last         = 1'b0;
  logic         fill_error        = 1'b0;
  logic         fill_credit;
  logic         refq_valid;
  logic [5:0]   refq_tag;
  logic [12:0]  refq_dest;
  logic [8:0]   refq_length;
  logic [15:0]  refq_distance;
  logic [15:0]  chunk_seq;
  logic         chunk_active;
  logic         chunk_decoded;
  logic [10:0]  chunk_written;
  logic         chunk_final;
  logic         chunk_release     = 1'b0;
  logic         summary_ready;
  logic         summary_take      = 1'b0;
  logic [3:0]   summary_state     = '0;
  logic         summary_valid;
  logic [3:0]   summary_end_state;
  logic [12:0]  summary_count;
  logic [12:0]  summary_first;
  logic [12:0]  summary_last;
  logic [2:0]   summary_error;

  scanner_lane dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .feed_valid        (feed_valid),
    .feed_kind         (feed_kind),
    .feed_last         (feed_last),
    .feed_data         (feed_data),
    .feed_credit       (feed_credit),
    .bank_read         (bank_read),
    .bank_addr         (bank_addr),
    .bank_data         (bank_data),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .fill_mask         (fill_mask),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .fill_credit       (fill_credit),
    .refq_valid        (refq_valid),
    .refq_tag          (refq_tag),
    .refq_dest         (refq_dest),
    .refq_length       (refq_length),
    .refq_distance     (refq_distance),
    .chunk_seq         (chunk_seq),
    .chunk_active      (chunk_active),
    .chunk_decoded     (chunk_decoded),
    .chunk_written     (chunk_written),
    .chunk_final       (chunk_final),
    .chunk_release     (chunk_release),
    .summary_ready     (summary_ready),
    .summary_take      (summary_take),
    .summary_state     (summary_state),
    .summary_valid     (summary_valid),
    .summary_end_state (summary_end_state),
    .summary_count     (summary_count),
    .summary_first     (summary_first),
    .summary_last      (summary_last),
    .summary_error     (summary_error)
  );

  // ==========================================================================
  // Lockstep copy
  // ==========================================================================
  // Built only for the gating check, since sign-off's bench holds one design
`ifdef LOCKSTEP

  logic         lockstep_feed_credit;
  logic [63:0]  lockstep_bank_data;
  logic         lockstep_fill_credit;
  logic         lockstep_refq_valid;
  logic [5:0]   lockstep_refq_tag;
  logic [12:0]  lockstep_refq_dest;
  logic [8:0]   lockstep_refq_length;
  logic [15:0]  lockstep_refq_distance;
  logic [15:0]  lockstep_chunk_seq;
  logic         lockstep_chunk_active;
  logic         lockstep_chunk_decoded;
  logic [10:0]  lockstep_chunk_written;
  logic         lockstep_chunk_final;
  logic         lockstep_summary_ready;
  logic         lockstep_summary_valid;
  logic [3:0]   lockstep_summary_end_state;
  logic [12:0]  lockstep_summary_count;
  logic [12:0]  lockstep_summary_first;
  logic [12:0]  lockstep_summary_last;
  logic [2:0]   lockstep_summary_error;

  // Same inputs as dut, with every clock gate forced on
  scanner_lane lockstep (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b1),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (),
    .feed_valid        (feed_valid),
    .feed_kind         (feed_kind),
    .feed_last         (feed_last),
    .feed_data         (feed_data),
    .feed_credit       (lockstep_feed_credit),
    .bank_read         (bank_read),
    .bank_addr         (bank_addr),
    .bank_data         (lockstep_bank_data),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .fill_mask         (fill_mask),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .fill_credit       (lockstep_fill_credit),
    .refq_valid        (lockstep_refq_valid),
    .refq_tag          (lockstep_refq_tag),
    .refq_dest         (lockstep_refq_dest),
    .refq_length       (lockstep_refq_length),
    .refq_distance     (lockstep_refq_distance),
    .chunk_seq         (lockstep_chunk_seq),
    .chunk_active      (lockstep_chunk_active),
    .chunk_decoded     (lockstep_chunk_decoded),
    .chunk_written     (lockstep_chunk_written),
    .chunk_final       (lockstep_chunk_final),
    .chunk_release     (chunk_release),
    .summary_ready     (lockstep_summary_ready),
    .summary_take      (summary_take),
    .summary_state     (summary_state),
    .summary_valid     (lockstep_summary_valid),
    .summary_end_state (lockstep_summary_end_state),
    .summary_count     (lockstep_summary_count),
    .summary_first     (lockstep_summary_first),
    .summary_last      (lockstep_summary_last),
    .summary_error     (lockstep_summary_error)
  );
`endif

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string  test_name      = "basic";
  string  case_dir       = "tests/cases";
  string  case_name      = "";
  int     seed           = 1;
  int     stall_percent  = 0;
  int     restart_delay  = 0;
  int     feed_window    = FEED_CREDITS;
  int     copy_hold      = 0;
  int     stray_percent  = STRAY_PERCENT;
  int     remote_percent = 0;
  int     late_takes     = 0;
  int     max_errors     = 4;
  int     error_count    = 0;
  real    core_period    = CORE_PERIOD_NS;
  real    timeout_us     = 2000.0;
  bit     setup_done     = 1'b0;
  longint cycle          = 0;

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
    $display("BENCH FAIL %s (time %0t, cycle %0d)", message, $realtime, cycle);
    if (error_count >= max_errors) begin
      finish_run();
    end
  endtask

  function automatic bit stall_now();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  initial begin
    real period;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("restart_delay=%d", restart_delay));
    void'($value$plusargs("stray=%d", stray_percent));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if (test_name == "stall" && stall_percent == 0) begin
      stall_percent = 30;
    end

    // Remote reads delay the copier's writes, so copies find their sources in its write buffer
    remote_percent = (test_name == "stall") ? 5 : (test_name == "contention") ? 90 : 0;
    void'($value$plusargs("remote=%d", remote_percent));

    // Late takes leave every odd chunk's summary untaken until the chunk two later is final. The DFA
    // waits at the end of the chunk in between, so the chunk after it is scanned from final bytes.
    late_takes = int'(test_name inside {"basic", "odd"});
    void'($value$plusargs("late_takes=%d", late_takes));

    // The trickle feed keeps one beat in the lane at a time and pauses after each new queue head,
    // so the decoder stalls right after a cross-chunk copy while the entry is filled
    if (test_name == "trickle") begin
      feed_window = 1;
      copy_hold   = 300;
    end
    void'($value$plusargs("feed_window=%d", feed_window));
    void'($value$plusargs("copy_hold=%d", copy_hold));

    // The latency lock holds for the listed runs with no setting changed from the plusargs
    timing_locked = test_name inside {"basic", "local_overlap", "odd", "errors", "states", "headers", "stored",
                                      "carried_stored"};
    foreach (TIMING_SETTINGS[index]) begin
      if ($test$plusargs(TIMING_SETTINGS[index])) begin
        timing_locked = 1'b0;
      end
    end
    void'($value$plusargs("timing_lock=%d", timing_locked));

    void'($urandom(seed));
    scan_in      = 8'($urandom);
    state_offset = $urandom_range(DFA_STATES - 1);
    $display("TEST %s seed %0d core %0.3f ns stall %0d%%", test_name, seed, core_period, stall_percent);
    setup_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    wait (setup_done);
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.1f us", timeout_us));
    finish_run();
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Bit 132 of a beat, 48 of a summary line and 64 of a word mark entries that the files did not fill
  logic [132:0] lane_beats     [BEAT_DEPTH];
  logic [48:0]  summary_lines  [CHUNK_DEPTH * 16];
  logic [64:0]  chunk_words    [CHUNK_DEPTH * WORDS];

  logic [15:0]  chunk_seqs     [CHUNK_DEPTH];
  int           chunk_lengths  [CHUNK_DEPTH];
  int           chunk_states   [CHUNK_DEPTH];
  logic [2:0]   chunk_errors   [CHUNK_DEPTH];

  int           beat_count  = 0;
  int           chunk_count = 0;

  task automatic load_case(input string name);
    int states;
    int lines;
    bit pattern_next;

    for (int i = 0; i < BEAT_DEPTH; i++) begin
      lane_beats[i] = {1'b1, 132'b0};
    end
    for (int i = 0; i < CHUNK_DEPTH * 16; i++) begin
      summary_lines[i] = {1'b1, 48'b0};
    end
    for (int i = 0; i < CHUNK_DEPTH * WORDS; i++) begin
      chunk_words[i] = {1'b1, 64'b0};
    end
    $readmemh({case_dir, "/", name, ".lane.hex"}, lane_beats);
    $readmemh({case_dir, "/", name, ".lane_summary.hex"}, summary_lines);
    $readmemh({case_dir, "/", name, ".lane_bytes.hex"}, chunk_words);

    // Chunks in feed order, with the state count of the pattern in force
    beat_count   = 0;
    chunk_count  = 0;
    states       = 1;
    pattern_next = 1'b1;
    while (beat_count < BEAT_DEPTH && !lane_beats[beat_count][132]) begin
      logic [1:0]   kind;
      logic [127:0] data;
      kind = lane_beats[beat_count][129:128];
      data = lane_beats[beat_count][127:0];
      if (kind == 2'd2 && pattern_next) begin
        states = int'(data[4:0]);
      end
      pattern_next = (kind != 2'd2) || lane_beats[beat_count][130];
      if (kind == 2'd0) begin
        if (chunk_count >= CHUNK_DEPTH) begin
          fail($sformatf("case %s has more than %0d chunks", name, CHUNK_DEPTH));
          finish_run();
        end
        chunk_seqs[chunk_count]    = data[127:112];
        chunk_lengths[chunk_count] = int'(data[13:0]);
        chunk_states[chunk_count]  = (states < 1) ? 1 : (states > DFA_STATES) ? DFA_STATES : states;
        chunk_count++;
      end
      beat_count++;
    end

    lines = 0;
    while (lines < CHUNK_DEPTH * 16 && !summary_lines[lines][48]) begin
      lines++;
    end
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      chunk_errors[chunk] = summary_lines[16 * chunk][45:43];
    end
    if (beat_count == 0 || chunk_count == 0 || lines < 16 * chunk_count || chunk_words[WORDS * chunk_count - 1][64]) begin
      fail($sformatf("case %s: %0d beats, %0d chunks, %0d summary lines read from %s", name, beat_count, chunk_count, lines, case_dir));
      finish_run();
    end
    $display("CASE %s: %0d beats, %0d chunks", name, beat_count, chunk_count);
  endtask

  function automatic int chunk_of_seq(input logic [15:0] seq);
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      if (chunk_seqs[chunk] == seq) begin
        return chunk;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Feed sender
  // ==========================================================================

  bit     running        = 1'b0;
  int     beat_index     = 0;
  int     feed_credits   = FEED_CREDITS;
  int     descriptors_sent = 0;
  longint last_beat      = 0;
  int         hold_left  = 0;
  bit         hold_valid = 1'b0;
  logic [5:0] hold_tag   = '0;

  always @(posedge core_clk) begin
    bit offer;
    if (!running) begin
      feed_valid   <= 1'b0;
      feed_credits  = FEED_CREDITS;
      hold_left     = 0;
      hold_valid    = 1'b0;
    end else begin
      if (feed_credit) begin
        feed_credits++;
      end

      // Pause after a new queue head
      if (copy_hold > 0 && refq_valid && !(hold_valid && refq_tag == hold_tag)) begin
        hold_valid = 1'b1;
        hold_tag   = refq_tag;
        hold_left  = $urandom_range(copy_hold);
      end
      hold_left = (hold_left > 0) ? hold_left - 1 : 0;

      offer = beat_index < beat_count && feed_credits > 0 && FEED_CREDITS - feed_credits < feed_window &&
              hold_left == 0 && !stall_now();
      feed_valid <= offer;
      if (offer) begin
        descriptors_sent += int'(lane_beats[beat_index][129:128] == 2'd0);
        feed_kind <= lane_beats[beat_index][129:128];
        feed_last <= lane_beats[beat_index][130];
        feed_data <= lane_beats[beat_index][127:0];
        beat_index++;
        feed_credits--;
        last_beat = cycle;
      end
    end
  end

  // ==========================================================================
  // Scheduler: queue fills
  // ==========================================================================

  typedef enum int {FILL_IDLE, FILL_WORDS} fill_phase_t;

  fill_phase_t fill_phase   = FILL_IDLE;
  int          fill_credits = FILL_CREDITS;
  bit          have_done    = 1'b0;
  logic [5:0]  done_tag     = '0;
  int          entry_chunk  = 0;
  int          entry_dest   = 0;
  int          entry_length = 0;
  int          fill_word    = 0;
  int          fill_end     = 0;
  int          entries_seen = 0;
  longint      last_fill    = 0;

  function automatic logic [7:0] byte_mask(input int word, input int first, input int length);
    logic [7:0] mask;
    for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
      mask[lane_byte] = (8 * word + lane_byte >= first) && (8 * word + lane_byte < first + length);
    end
    return mask;
  endfunction

  always @(posedge core_clk) begin
    fill_valid <= 1'b0;
    fill_last  <= 1'b0;
    fill_error <= 1'b0;
    if (!running) begin
      fill_phase   = FILL_IDLE;
      fill_credits = FILL_CREDITS;
      have_done    = 1'b0;
    end else begin
      if (fill_credit) begin
        fill_credits++;
      end
      case (fill_phase)
        FILL_IDLE: begin
          if (refq_valid && !(have_done && refq_tag == done_tag)) begin
            entry_chunk  = chunk_of_seq(chunk_seq);
            entry_dest   = int'(refq_dest);
            entry_length = int'(refq_length);
            done_tag     = refq_tag;
            fill_word    = entry_dest / 8;
            fill_end     = (entry_dest + entry_length - 1) / 8;
            entries_seen++;
            if (entry_chunk < 0) begin
              fail($sformatf("queue entry for chunk seq %0d, which was never sent", chunk_seq));
              entry_chunk = 0;
            end
            assert (refq_length >= 3 && refq_length <= 258 && refq_distance >= 1 && refq_distance <= 32768)
              else fail($sformatf("queue entry with length %0d distance %0d", refq_length, refq_distance));
            assert (entry_dest + entry_length <= chunk_lengths[entry_chunk])
              else fail($sformatf("queue entry dest %0d length %0d past the chunk's %0d bytes",
                                  entry_dest, entry_length, chunk_lengths[entry_chunk]));
            fill_phase = FILL_WORDS;
          end
        end

        FILL_WORDS: begin
          if (fill_credits > 0 && !stall_now()) begin
            if (chunk_errors[entry_chunk][2]) begin
              fill_valid   <= 1'b1;
              fill_addr    <= 10'(fill_word);
              fill_mask    <= '0;
              fill_last    <= 1'b1;
              fill_error   <= 1'b1;
              fill_credits--;
              have_done    = 1'b1;
              fill_phase   = FILL_IDLE;
              last_fill    = cycle;
            end else if (fill_word < int'(chunk_written)) begin
              fill_valid   <= 1'b1;
              fill_addr    <= 10'(fill_word);
              fill_data    <= chunk_words[WORDS * entry_chunk + fill_word][63:0];
              fill_mask    <= byte_mask(fill_word, entry_dest, entry_length);
              fill_last    <= (fill_word == fill_end);
              fill_credits--;
              last_fill    = cycle;
              if (fill_word == fill_end) begin
                have_done  = 1'b1;
                fill_phase = FILL_IDLE;
              end
              fill_word++;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Scheduler: bank read-back and release
  // ==========================================================================

  typedef enum int {BACK_IDLE, BACK_SETTLE, BACK_READ, BACK_DRAIN, BACK_RELEASE} back_phase_t;

  back_phase_t back_phase     = BACK_IDLE;
  int          final_queue [CHUNK_DEPTH];
  longint      final_seen  [CHUNK_DEPTH];
  int          final_count    = 0;
  int          back_count     = 0;
  bit          have_final     = 1'b0;
  logic [15:0] final_seq      = '0;
  int          back_chunk     = 0;
  int          back_word      = 0;
  int          back_words     = 0;
  int          back_wait      = 0;
  int          releases       = 0;
  int          words_checked  = 0;
  longint      last_release   = 0;

  // A chunk with a release delay of 0 or more gets chunk_release that many cycles after it turns
  // final, and its read-back stops short of the release. Otherwise the release follows the read-back.
  int          release_delay [CHUNK_DEPTH] = '{default: -1};
  longint      release_due    = 0;

  function automatic bit release_near();
    return release_delay[back_chunk] >= 0 && cycle + BANK_LATENCY + 2 >= release_due;
  endfunction

  // The bench marks its own reads for the data check
  bit          read_check     = 1'b0;
  int          read_check_chunk = 0;

  always @(posedge core_clk) begin
    bank_read     <= 1'b0;
    read_check    <= 1'b0;
    chunk_release <= 1'b0;
    if (!running) begin
      back_phase  = BACK_IDLE;
      final_count = 0;
      back_count  = 0;
      have_final  = 1'b0;
      releases    = 0;
    end else begin

      // Chunks seen final, in order
      if (chunk_active && chunk_final && !(have_final && chunk_seq == final_seq)) begin
        have_final = 1'b1;
        final_seq  = chunk_seq;
        if (chunk_of_seq(chunk_seq) < 0 || final_count >= CHUNK_DEPTH) begin
          fail($sformatf("chunk seq %0d final, which was never sent", chunk_seq));
        end else begin
          final_queue[final_count] = chunk_of_seq(chunk_seq);
          final_seen[chunk_of_seq(chunk_seq)] = cycle;
          final_count++;
        end
      end

      case (back_phase)
        BACK_IDLE: begin
          if (back_count < final_count) begin
            back_chunk  = final_queue[back_count];
            back_count++;
            back_wait   = FILL_SETTLE;
            release_due = final_seen[back_chunk] + longint'(release_delay[back_chunk]);
            back_phase  = (chunk_errors[back_chunk] != 3'b000) ? BACK_RELEASE : BACK_SETTLE;
          end else if ($urandom_range(99) < remote_percent) begin
            // Unchecked reads at random addresses contend with the lane's own users
            bank_read <= 1'b1;
            bank_addr <= 10'($urandom);
          end
        end

        // Read back only once the last fill has had time to be written
        BACK_SETTLE: begin
          back_wait = (cycle - last_fill < FILL_SETTLE) ? FILL_SETTLE : back_wait - 1;
          if (release_near()) begin
            back_wait  = BANK_LATENCY + 2;
            back_phase = BACK_DRAIN;
          end else if (back_wait <= 0) begin
            back_word  = 0;
            back_words = (chunk_lengths[back_chunk] + 7) / 8;
            back_phase = BACK_READ;
          end
        end

        BACK_READ: begin
          if (release_near()) begin
            back_wait  = BANK_LATENCY + 2;
            back_phase = BACK_DRAIN;
          end else if (!stall_now()) begin
            bank_read        <= 1'b1;
            bank_addr        <= 10'(back_word);
            read_check       <= 1'b1;
            read_check_chunk <= back_chunk;
            back_word++;
            if (back_word >= back_words) begin
              back_wait  = BANK_LATENCY + 2;
              back_phase = BACK_DRAIN;
            end
          end
        end

        BACK_DRAIN: begin
          back_wait--;
          if (back_wait <= 0) begin
            back_phase = BACK_RELEASE;
          end
        end

        BACK_RELEASE: begin
          if (release_delay[back_chunk] < 0 || cycle >= release_due) begin
            chunk_release <= 1'b1;
            releases++;
            last_release = cycle;
            back_phase   = BACK_IDLE;
          end
        end
      endcase
    end
  end

  // Read data exactly BANK_LATENCY cycles after bank_read at the pin
  bit          read_checked [4];
  int          read_word    [4];
  int          read_chunk   [4];

  always @(posedge core_clk) begin
    int slot;
    int oldest;
    slot   = int'(cycle % 4);
    oldest = int'((cycle + 1) % 4);
    if (running && read_checked[oldest]) begin
      logic [63:0] expected;
      logic [63:0] mask;
      int          valid_bytes;
      expected    = chunk_words[WORDS * read_chunk[oldest] + read_word[oldest]][63:0];
      valid_bytes = chunk_lengths[read_chunk[oldest]] - 8 * read_word[oldest];
      for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
        mask[8 * lane_byte +: 8] = (lane_byte < valid_bytes) ? 8'hff : 8'h00;
      end
      assert ((bank_data & mask) == (expected & mask))
        else fail($sformatf("chunk %0d word %0d read from the bank: expected %h seen %h",
                            read_chunk[oldest], read_word[oldest], expected & mask, bank_data & mask));
      words_checked++;
    end
    read_checked[slot] = running && bank_read && read_check;
    read_word[slot]    = int'(bank_addr);
    read_chunk[slot]   = read_check_chunk;
  end

  // ==========================================================================
  // Stitcher: summaries
  // ==========================================================================

  typedef enum int {TAKE_IDLE, TAKE_SENT, TAKE_CHECK, TAKE_WAIT} take_phase_t;

  take_phase_t take_phase    = TAKE_IDLE;
  int          summary_index = 0;
  int          state_offset  = 0;
  int          take_timer    = 0;
  int          take_gap      = 0;
  int          chosen_state  = 0;
  bit          take_stray    = 1'b0;
  bit          take_hold     = 1'b0;
  longint      last_summary  = 0;
  longint      taken_at [CHUNK_DEPTH];
  longint      late_since    = 0;

  // Late take of an odd chunk
  function automatic bit take_late();
    return late_takes != 0 && summary_index % 2 == 1 && summary_index + 2 < chunk_count &&
           final_count < summary_index + 3 && cycle - late_since < LATE_HOLD;
  endfunction

  always @(posedge core_clk) begin
    summary_take <= 1'b0;
    if (!running) begin
      take_phase    = TAKE_IDLE;
      summary_index = 0;
      take_gap      = 0;
    end else begin
      case (take_phase)
        // Start states go round in chunk order, so a case of 2 x DFA_STATES chunks checks every track twice.
        // Stray takes go out while summary_ready is low. A take is served when summary_ready is high in
        // the cycle after it (the ready rises in the take's cycle), and is otherwise ignored.
        TAKE_IDLE: begin
          take_gap = (take_gap > 0) ? take_gap - 1 : 0;
          if (!summary_ready) begin
            late_since = cycle;
          end
          if (take_hold) begin
            take_gap = SUMMARY_GAP;
          end else if (summary_ready && take_gap == 0 && !take_late() && !stall_now()) begin
            if (summary_index >= chunk_count) begin
              fail($sformatf("summary_ready after all %0d chunks were summarized", chunk_count));
            end else begin
              chosen_state   = (state_offset + summary_index) % chunk_states[summary_index];
              summary_take  <= 1'b1;
              summary_state <= 4'(chosen_state);
              take_stray     = 1'b0;
              take_phase     = TAKE_SENT;
            end
          end else if (!summary_ready && !take_late() && summary_index < chunk_count &&
                       $urandom_range(99) < stray_percent) begin
            chosen_state   = (state_offset + summary_index) % chunk_states[summary_index];
            summary_take  <= 1'b1;
            summary_state <= 4'(chosen_state);
            take_stray     = 1'b1;
            take_phase     = TAKE_SENT;
          end
        end

        TAKE_SENT: begin
          take_phase = TAKE_CHECK;
        end

        TAKE_CHECK: begin
          take_timer = 0;
          if (summary_ready) begin
            take_phase = TAKE_WAIT;
          end else begin
            if (!take_stray) begin
              fail("summary_ready fell without a take");
            end
            take_phase = TAKE_IDLE;
          end
        end

        TAKE_WAIT: begin
          take_timer++;
          if (summary_valid) begin
            check_summary();
            taken_at[summary_index] = cycle;
            summary_index++;
            last_summary = cycle;
            take_gap     = SUMMARY_GAP;
            take_phase   = TAKE_IDLE;
          end else if (take_timer > SUMMARY_TIMEOUT) begin
            fail($sformatf("no summary_valid within %0d cycles of summary_take", SUMMARY_TIMEOUT));
            take_phase = TAKE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Latency lock
  // ==========================================================================

  // A locked run compares the cycle, counted from the restart, at which each chunk turns decoded and
  // then final with tests/cases/timing/<test>.lane.timing, recorded from the frozen RTL. This is the
  // only check that sees a table build or decode that takes a cycle longer with the same bytes.
  localparam string TIMING_SETTINGS [10] = '{"dir=", "case=", "seed=", "stall=", "restart_delay=", "stray=",
                                             "remote=", "late_takes=", "feed_window=", "copy_hold="};

  bit          timing_locked = 1'b0;
  logic [64:0] timing_lines [CHUNK_DEPTH];
  int          timing_count  = 0;
  int          decoded_count = 0;
  int          final_rises   = 0;
  bit          decoded_valid = 1'b0;
  logic [15:0] decoded_seq   = '0;
  bit          finaled_valid = 1'b0;
  logic [15:0] finaled_seq   = '0;
  longint      decoded_at [CHUNK_DEPTH];
  longint      finaled_at [CHUNK_DEPTH];

  task automatic load_timing();
    string name;
    name = {case_dir, "/timing/", test_name, ".lane.timing"};
    for (int i = 0; i < CHUNK_DEPTH; i++) begin
      timing_lines[i] = {1'b1, 64'b0};
    end
    $readmemh(name, timing_lines);
    timing_count = 0;
    while (timing_count < CHUNK_DEPTH && !timing_lines[timing_count][64]) begin
      timing_count++;
    end
    if (timing_count != chunk_count) begin
      fail($sformatf("latency lock %s holds %0d chunks, the case %0d", name, timing_count, chunk_count));
      timing_locked = 1'b0;
    end
  endtask

  task automatic check_latency(input string event_name, input int chunk, input longint seen, input logic [31:0] locked);
    if (chunk >= timing_count) begin
      fail($sformatf("chunk %0d %s, past the %0d chunks of the latency lock", chunk, event_name, timing_count));
    end else begin
      assert (seen == longint'(locked))
        else fail($sformatf("chunk %0d %s %0d cycles after the restart, locked at %0d", chunk, event_name, seen, locked));
    end
  endtask

  always @(posedge core_clk) begin
    if (!running) begin
      decoded_count = 0;
      final_rises   = 0;
      decoded_valid = 1'b0;
      finaled_valid = 1'b0;
    end else if (chunk_active) begin
      if (chunk_decoded && !(decoded_valid && chunk_seq == decoded_seq) && decoded_count < CHUNK_DEPTH) begin
        decoded_valid             = 1'b1;
        decoded_seq               = chunk_seq;
        decoded_at[decoded_count] = cycle - restart_cycle;
        if (timing_locked) begin
          check_latency("decoded", decoded_count, decoded_at[decoded_count], timing_lines[decoded_count][63:32]);
        end
        decoded_count++;
      end
      if (chunk_final && !(finaled_valid && chunk_seq == finaled_seq) && final_rises < CHUNK_DEPTH) begin
        finaled_valid           = 1'b1;
        finaled_seq             = chunk_seq;
        finaled_at[final_rises] = cycle - restart_cycle;
        if (timing_locked) begin
          check_latency("final", final_rises, finaled_at[final_rises], timing_lines[final_rises][31:0]);
        end
        final_rises++;
      end
    end
  end

  // ==========================================================================
  // Scan time
  // ==========================================================================

  // A chunk whose bytes are all final before the DFA reaches it costs exactly one cycle per byte pair,
  // so its summary_ready rises that many cycles after the one of the chunk ahead. The check needs the
  // summary ahead taken well before the chunk's last pair.
  int  ready_rises  = 0;
  bit  ready_before = 1'b0;
  int  scan_checks  = 0;
  longint ready_rise [CHUNK_DEPTH];

  always @(posedge core_clk) begin
    if (!running) begin
      ready_rises  = 0;
      ready_before = 1'b0;
      scan_checks  = 0;
      for (int chunk = 0; chunk < CHUNK_DEPTH; chunk++) begin
        final_seen[chunk] = longint'(1) << 62;
        taken_at[chunk]   = 0;
      end
    end else begin
      if (summary_ready && !ready_before && ready_rises < CHUNK_DEPTH) begin
        ready_rise[ready_rises] = cycle;
        if (late_takes != 0) begin
          check_scan_time(ready_rises);
        end
        ready_rises++;
      end
      ready_before = summary_ready;
    end
  end

  task automatic check_scan_time(input int chunk);
    longint pairs;
    if (chunk < 2 || chunk >= chunk_count || chunk_errors[chunk] != 3'b000) begin
      return;
    end
    pairs = longint'((chunk_lengths[chunk] + 1) / 2);
    if (final_seen[chunk] < taken_at[chunk - 2] && taken_at[chunk - 1] + SUMMARY_TIMEOUT < ready_rise[chunk - 1] + pairs) begin
      assert (ready_rise[chunk] - ready_rise[chunk - 1] == pairs)
        else fail($sformatf("chunk %0d of %0d bytes, final before its scan, took %0d cycles from the summary ahead, not %0d",
                            chunk, chunk_lengths[chunk], ready_rise[chunk] - ready_rise[chunk - 1], pairs));
      scan_checks++;
    end
  endtask

  task automatic check_summary();
    logic [45:0] expected;
    logic [45:0] seen;
    expected = summary_lines[16 * summary_index + chosen_state][45:0];
    seen     = {summary_error, summary_end_state, summary_count, summary_first, summary_last};
    assert (seen == expected)
      else fail($sformatf("chunk %0d (seq %0d) from state %0d: expected error %b end %0d count %0d first %0d last %0d, seen error %b end %0d count %0d first %0d last %0d",
                          summary_index, chunk_seqs[summary_index], chosen_state,
                          expected[45:43], expected[42:39], expected[38:26], expected[25:13], expected[12:0],
                          seen[45:43], seen[42:39], seen[38:26], seen[25:13], seen[12:0]));
  endtask

  // ==========================================================================
  // Port rules
  // ==========================================================================

  int          monitor_feed   = FEED_CREDITS;
  int          monitor_fill   = FILL_CREDITS;
  bit          take_pending   = 1'b0;
  bit          take_seen      = 1'b0;
  int          reset_low      = 0;
  bit          status_valid   = 1'b0;
  logic [15:0] status_seq     = '0;
  logic [10:0] status_written = '0;
  bit          head_valid     = 1'b0;
  logic [5:0]  head_tag       = '0;
  logic [12:0] head_dest      = '0;
  int          releases_seen  = 0;
  int          early_chunk    = -1;

  always @(posedge core_clk) begin
    if (!running) begin
      monitor_feed  = FEED_CREDITS;
      monitor_fill  = FILL_CREDITS;
      take_pending  = 1'b0;
      take_seen     = 1'b0;
      releases_seen = 0;
      early_chunk   = -1;
    end else begin

      // Credits
      assert (!(feed_valid && monitor_feed == 0))
        else fail("feed beat sent without a credit");
      assert (!(fill_valid && monitor_fill == 0))
        else fail("fill sent without a credit");
      monitor_feed = monitor_feed - int'(feed_valid) + int'(feed_credit);
      monitor_fill = monitor_fill - int'(fill_valid) + int'(fill_credit);
      assert (monitor_feed <= FEED_CREDITS)
        else fail("feed_credit pulsed with no beat in the feed buffer");
      assert (monitor_fill <= FILL_CREDITS)
        else fail("fill_credit pulsed with no fill outstanding");

      // Summary handshake
      assert (!(summary_valid && !take_pending))
        else fail("summary_valid without a summary_take");
      if (summary_valid) begin
        take_pending = 1'b0;
      end
      if (take_seen && summary_ready) begin
        take_pending = 1'b1;
      end
      take_seen = summary_take;

      // Chunk status
      assert (!(chunk_active && descriptors_sent == 0))
        else fail("chunk_active before any descriptor was sent");
      assert (!(chunk_final && !chunk_decoded))
        else fail("chunk_final without chunk_decoded");
      assert (chunk_written <= 11'd1024)
        else fail($sformatf("chunk_written %0d above 1024", chunk_written));
      if (chunk_active && status_valid && chunk_seq == status_seq) begin
        assert (chunk_written >= status_written)
          else fail($sformatf("chunk_written fell from %0d to %0d in chunk seq %0d", status_written, chunk_written, chunk_seq));
      end
      if (chunk_active && chunk_final && chunk_of_seq(chunk_seq) >= 0) begin
        if (chunk_errors[chunk_of_seq(chunk_seq)] == 3'b000) begin
          assert (int'(chunk_written) >= (chunk_lengths[chunk_of_seq(chunk_seq)] + 7) / 8)
            else fail($sformatf("chunk seq %0d final with %0d words written", chunk_seq, chunk_written));
        end
      end
      status_valid   = chunk_active;
      status_seq     = chunk_seq;
      status_written = chunk_written;

      // Chunk k writes only after the releases of chunks 0 to k-1 have reached the pin, reported once a chunk
      if (chunk_active && chunk_written != 11'd0 && chunk_of_seq(chunk_seq) > releases_seen &&
          chunk_of_seq(chunk_seq) != early_chunk) begin
        early_chunk = chunk_of_seq(chunk_seq);
        fail($sformatf("chunk %0d (seq %0d) has %0d words written with %0d of the %0d releases of earlier chunks given",
                       early_chunk, chunk_seq, chunk_written, releases_seen, early_chunk));
      end
      releases_seen += int'(chunk_release);

      // Queue heads in destination order within a chunk
      if (refq_valid && head_valid && refq_tag != head_tag && chunk_seq == status_seq) begin
        assert (refq_dest > head_dest)
          else fail($sformatf("queue head dest %0d after head dest %0d", refq_dest, head_dest));
      end
      if (refq_valid) begin
        head_valid = 1'b1;
        head_tag   = refq_tag;
        head_dest  = refq_dest;
      end
      if (!chunk_active || chunk_final) begin
        head_valid = 1'b0;
      end
    end

    // Outputs idle in reset
    reset_low = core_rst_n ? 0 : reset_low + 1;
    if (reset_low > RESET_LATENCY) begin
      assert (!feed_credit && !fill_credit && !refq_valid && !chunk_active && !summary_ready && !summary_valid)
        else fail($sformatf("outputs active in reset: feed_credit %b fill_credit %b refq_valid %b chunk_active %b summary_ready %b summary_valid %b",
                            feed_credit, fill_credit, refq_valid, chunk_active, summary_ready, summary_valid));
    end
  end

  // ==========================================================================
  // Lockstep check
  // ==========================================================================
`ifdef LOCKSTEP

  // The copies start from unrelated states, so the check begins when the first
  // reset is released. It then holds through later resets, because every gate
  // is open in reset.
  bit    lockstep_armed    = 1'b0;
  bit    lockstep_diverged = 1'b0;
  string lockstep_ports    = "";

  task automatic compare_port(input string name, input logic [63:0] functional, input logic [63:0] forced);
    if (functional !== forced) begin
      lockstep_ports = {lockstep_ports, $sformatf("; %s dut %0h lockstep %0h", name, functional, forced)};
    end
  endtask

  always @(posedge core_clk) begin
    if (lockstep_armed && !lockstep_diverged) begin
      lockstep_ports = "";
      compare_port("feed_credit",       feed_credit,       lockstep_feed_credit);
      compare_port("bank_data",         bank_data,         lockstep_bank_data);
      compare_port("fill_credit",       fill_credit,       lockstep_fill_credit);
      compare_port("refq_valid",        refq_valid,        lockstep_refq_valid);
      // queue entry fields carry no value without refq_valid
      if (refq_valid || lockstep_refq_valid) begin
        compare_port("refq_tag",        refq_tag,          lockstep_refq_tag);
        compare_port("refq_dest",       refq_dest,         lockstep_refq_dest);
        compare_port("refq_length",     refq_length,       lockstep_refq_length);
        compare_port("refq_distance",   refq_distance,     lockstep_refq_distance);
      end
      compare_port("chunk_seq",         chunk_seq,         lockstep_chunk_seq);
      compare_port("chunk_active",      chunk_active,      lockstep_chunk_active);
      compare_port("chunk_decoded",     chunk_decoded,     lockstep_chunk_decoded);
      compare_port("chunk_written",     chunk_written,     lockstep_chunk_written);
      compare_port("chunk_final",       chunk_final,       lockstep_chunk_final);
      compare_port("summary_ready",     summary_ready,     lockstep_summary_ready);
      compare_port("summary_valid",     summary_valid,     lockstep_summary_valid);
      compare_port("summary_end_state", summary_end_state, lockstep_summary_end_state);
      compare_port("summary_count",     summary_count,     lockstep_summary_count);
      compare_port("summary_first",     summary_first,     lockstep_summary_first);
      compare_port("summary_last",      summary_last,      lockstep_summary_last);
      compare_port("summary_error",     summary_error,     lockstep_summary_error);
      if (lockstep_ports != "") begin
        lockstep_diverged = 1'b1;
        fail({"gated and forced-on lanes differ: ", lockstep_ports.substr(2, lockstep_ports.len() - 1)});
      end
    end
    lockstep_armed = lockstep_armed || core_rst_n;
  end
`endif

  // ==========================================================================
  // Hang watchdog
  // ==========================================================================

  longint restart_cycle = 0;

  function automatic bit case_done();
    return beat_index >= beat_count && summary_index >= chunk_count && releases >= chunk_count && fill_phase == FILL_IDLE;
  endfunction

  always @(posedge core_clk) begin
    longint progress;
    progress = restart_cycle;
    progress = (last_beat    > progress) ? last_beat    : progress;
    progress = (last_fill    > progress) ? last_fill    : progress;
    progress = (last_summary > progress) ? last_summary : progress;
    progress = (last_release > progress) ? last_release : progress;
    if (running && !case_done() && cycle - progress > HANG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: beat %0d of %0d, feed credits %0d, chunk seq %0d active %b decoded %b written %0d final %b, refq_valid %b, summary_ready %b, summaries %0d, finals %0d, releases %0d of %0d",
                     HANG_CYCLES, beat_index, beat_count, feed_credits, chunk_seq, chunk_active, chunk_decoded,
                     chunk_written, chunk_final, refq_valid, summary_ready, summary_index, final_count, releases, chunk_count));
      finish_run();
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Controls change on the falling edge, clear of the processes on the rising edge
  task automatic reset_lane(input int cycles);
    @(negedge core_clk);
    running    = 1'b0;
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    beat_index       = 0;
    descriptors_sent = 0;
    entries_seen     = 0;
    words_checked = 0;
    core_rst_n    = 1'b1;
    repeat (restart_delay) @(negedge core_clk);

    // The first beat goes out in the first cycle after the reset
    restart_cycle = cycle;
    running       = 1'b1;
  endtask

  bit main_case = 1'b1;

  task automatic wait_done(input string name);
    while (!case_done()) begin
      @(posedge core_clk);
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    assert (!summary_ready && !refq_valid && !summary_valid)
      else fail($sformatf("lane not idle after the case: summary_ready %b refq_valid %b", summary_ready, refq_valid));
    assert (late_takes == 0 || scan_checks > 0)
      else fail("late takes on, but no chunk was scanned from final bytes");
    // Only the run's own case has TIMING lines, since a lock file holds one case
    for (int chunk = 0; main_case && chunk < decoded_count && chunk < final_rises; chunk++) begin
      $display("TIMING %s.lane %0d %h%h", test_name, chunk, 32'(decoded_at[chunk]), 32'(finaled_at[chunk]));
    end
    if (timing_locked) begin
      assert (decoded_count == timing_count && final_rises == timing_count)
        else fail($sformatf("%0d chunks decoded and %0d final, the latency lock holds %0d", decoded_count, final_rises, timing_count));
      $display("TIMING lock checked on %0d chunks", timing_count);
    end else begin
      $display("TIMING lock off");
    end
    $display("DONE %s: %0d beats, %0d summaries, %0d queue entries filled, %0d bank words checked, %0d scan times checked, cycle %0d",
             name, beat_count, summary_index, entries_seen, words_checked, scan_checks, cycle);
  endtask

  // Further cases in a run, without the latency lock
  task automatic load_more(input string name);
    @(negedge core_clk);
    running = 1'b0;
    load_case(name);
    timing_locked = 1'b0;
    main_case     = 1'b0;
  endtask

  task automatic run_more(input string name);
    load_more(name);
    reset_lane(RESET_CYCLES);
    wait_done(name);
  endtask

  // Release delays of lane_release's chunks A, B and C, one set a reset. B turns final about 990
  // cycles after A and C starts about 1,050 cycles after A, so a longer delay of A leaves the
  // releases of A and B both owed when C starts. D is released after its read-back.
  localparam int RELEASE_SETS = 15;
  localparam int RELEASE_DELAYS [RELEASE_SETS][3] = '{
    '{   0,    0,  0},
    '{ 300,  200, 10},
    '{ 900,  300, 20},
    '{1040,  600, 50},
    '{1045,    0, 50},
    '{1050,  100,  5},
    '{1055,  300, 20},
    '{1100,   50, 15},
    '{1100,  200, 50},
    '{1200,    0,  5},
    '{1200,    0, 50},
    '{1200,  400,  5},
    '{1200, 1500,  5},
    '{1500,  100, 20},
    '{1500,  600, 50}
  };

  task automatic run_release_delays();
    load_more("lane_release");
    for (int set = 0; set < RELEASE_SETS; set++) begin
      foreach (RELEASE_DELAYS[set][chunk]) begin
        release_delay[chunk] = RELEASE_DELAYS[set][chunk];
      end
      $display("RELEASE delays A %0d B %0d C %0d", RELEASE_DELAYS[set][0], RELEASE_DELAYS[set][1], RELEASE_DELAYS[set][2]);
      reset_lane(RESET_CYCLES);
      wait_done("lane_release");
    end
  endtask

`ifdef LOCKSTEP
  // Remote reads stop in the gating check's tail, so that every group runs dry
  localparam int IDLE_TAIL_CYCLES = 32;

  bit idle_tail = 1'b0;

  task automatic quiet_tail();
    remote_percent = 0;
    idle_tail      = 1'b1;
    repeat (IDLE_TAIL_CYCLES) @(posedge core_clk);
  endtask
`endif

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    string name;
    int    trigger;
    wait (setup_done);
    name = case_name;
    if (name == "") begin
      name = (test_name == "trickle") ? "lane_local_overlap" : (test_name == "stall") ? "lane_short_copies" :
             (test_name == "reset") ? "lane_basic" : (test_name == "contention") ? "lane_states" : {"lane_", test_name};
    end
    load_case(name);
    if (timing_locked) begin
      load_timing();
    end

    case (test_name)
      "basic", "local_overlap", "odd", "errors", "stall", "states", "headers", "stored", "carried_stored", "trickle",
      "contention", "short_copies": begin
        reset_lane(RESET_CYCLES);
        wait_done(name);

        // Late releases around a chunk that ends before its first word
        if (test_name == "errors" && case_name == "") begin
          run_release_delays();
        end

        // Carried headers that run out of segments, and stored_remain under a carried fixed or dynamic header
        if (test_name == "headers" && case_name == "") begin
          run_more("lane_carried_runout");
        end
        if (test_name == "carried_stored" && case_name == "") begin
          run_more("lane_carried_fixed");
        end
      end

      "reset": begin
        // Mid-feed
        reset_lane(RESET_CYCLES);
        trigger = beat_count / 4 + $urandom_range(beat_count / 2);
        while (beat_index < trigger) begin
          @(posedge core_clk);
        end
        $display("RESET at beat %0d of %0d", beat_index, beat_count);
        reset_lane(RESET_CYCLES);

        // Just after the first summary, while later chunks are in the lane
        while (summary_index == 0) begin
          @(posedge core_clk);
        end
        repeat ($urandom_range(40)) @(posedge core_clk);
        $display("RESET after %0d summaries, at beat %0d", summary_index, beat_index);
        reset_lane(RESET_CYCLES);

        // While a summary is held and not taken
        take_hold = 1'b1;
        while (!summary_ready) begin
          @(posedge core_clk);
        end
        repeat ($urandom_range(1, 20)) @(posedge core_clk);
        $display("RESET with a summary held, at beat %0d", beat_index);
        reset_lane(RESET_CYCLES);
        take_hold = 1'b0;
        wait_done(name);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

`ifdef LOCKSTEP
    quiet_tail();
`endif
    finish_run();
  end

endmodule

// ----------------------------------------------------------------------------
// dfa_engine.sv  Speculative DFA over all start states
// ----------------------------------------------------------------------------
module dfa_engine #(
  parameter int DFA_STATES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       pat_valid,
  output logic                       pat_ready,
  input  logic                       pat_first,
  input  logic [127:0]               pat_data,

  input  logic                       scan_avail,
  input  logic [13:0]                scan_len,
  input  logic [13:0]                scan_limit,
  input  logic                       scan_final,
  input  logic [2:0]                 scan_error,
  input  logic                       scan_next_avail,
  input  logic [13:0]                scan_next_len,
  input  logic [13:0]                scan_next_limit,
  input  logic                       scan_next_final,
  input  logic [2:0]                 scan_next_error,
  output logic                       scan_done,
  output logic [10:0]                dfa_word,

  output logic                       dfa_read,
  output logic [9:0]                 dfa_addr,
  input  logic                       dfa_grant,
  input  logic [63:0]                dfa_data,

  input  logic                       summary_full,
  output logic                       end_load,
  output logic [4*DFA_STATES-1:0]    end_state,
  output logic                       record_load,
  output logic [13*DFA_STATES-1:0]   record_count,
  output logic [13*DFA_STATES-1:0]   record_first,
  output logic [13*DFA_STATES-1:0]   record_last,
  output logic [2:0]                 record_error,
  output logic                       dfa_busy
);

  import carry_tree::*;

  // Row that maps every state to itself
  localparam logic [63:0] IDENTITY_ROW = 64'hFEDC_BA98_7654_3210;

  // ==========================================================================
  // Pattern load
  // ==========================================================================
  // A beat carries two rows and both tables take every row, so the odd row
  // is written in the cycle after the beat
  logic         beat_take;
  logic         row_write;
  logic         odd_pending;
  logic [63:0]  odd_row;
  logic [6:0]   row_pair;
  logic [15:0]  accept_set;

  assign pat_ready = !odd_pending;
  assign beat_take = pat_valid && !odd_pending;
  assign row_write = (beat_take && !pat_first) || odd_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
      row_pair    <= 7'd0;
      accept_set  <= 16'd0;
    end else if (beat_take && pat_first) begin
      row_pair    <= 7'd0;
      accept_set  <= pat_data[31:16];
    end else if (beat_take) begin
      odd_pending <= 1'b1;
    end else if (odd_pending) begin
      odd_pending <= 1'b0;
      row_pair    <= row_pair + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      odd_row <= pat_data[127:64];
    end
  end

  // ==========================================================================
  // Scan chunk status
  // ==========================================================================
  logic         handover;
  logic         avail_q;
  logic         final_q;
  logic         length_odd;
  logic [2:0]   error_q;
  logic [12:0]  pair_count;
  logic [12:0]  pair_last;
  logic [10:0]  word_limit;
  logic         next_avail_q;
  logic [10:0]  next_word_limit;
  logic [13:0]  limit_rounded;
  logic [13:0]  pair_rounded;
  logic [13:0]  pair_before;
  logic [13:0]  next_limit_rounded;
  logic [13:0]  next_pair_rounded;
  logic [13:0]  next_pair_before;

  // Before the chunk is final only whole written words are read. The pair
  // counts follow the scan status through the handover select, so their
  // increments and decrements are carry trees (x - 1 is x ^ step_mask(~x)).
  assign limit_rounded      = scan_final ? scan_limit + 14'd7 : scan_limit;
  assign pair_rounded       = 14'({2'b00, scan_len} ^ step_mask({2'b00, scan_len}));
  assign pair_before        = 14'({2'b00, scan_len} ^ step_mask({2'b11, ~scan_len}));
  assign next_limit_rounded = scan_next_final ? scan_next_limit + 14'd7 : scan_next_limit;
  assign next_pair_rounded  = 14'({2'b00, scan_next_len} ^ step_mask({2'b00, scan_next_len}));
  assign next_pair_before   = 14'({2'b00, scan_next_len} ^ step_mask({2'b11, ~scan_next_len}));

  // The back end moves the next chunk into the scan position one edge after
  // scan_done, so in the cycle of the last pair and the scan_done cycle the
  // next chunk's status is the one that follows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_q         <= 1'b0;
      final_q         <= 1'b0;
      length_odd      <= 1'b0;
      error_q         <= 3'd0;
      pair_count      <= 13'd0;
      pair_last       <= 13'd0;
      word_limit      <= 11'd0;
      next_avail_q    <= 1'b0;
      next_word_limit <= 11'd0;
    end else begin
      if (handover) begin
        avail_q    <= scan_next_avail;
        final_q    <= scan_next_final;
        length_odd <= scan_next_len[0];
        error_q    <= scan_next_error;
        pair_count <= next_pair_rounded[13:1];
        pair_last  <= next_pair_before[13:1];
        word_limit <= next_limit_rounded[13:3];
      end else begin
        avail_q    <= scan_avail;
        final_q    <= scan_final;
        length_odd <= scan_len[0];
        error_q    <= scan_error;
        pair_count <= pair_rounded[13:1];
        pair_last  <= pair_before[13:1];
        word_limit <= limit_rounded[13:3];
      end
      next_avail_q    <= scan_next_avail && !handover;
      next_word_limit <= next_limit_rounded[13:3];
    end
  end

  // ==========================================================================
  // Word prefetch
  // ==========================================================================
  logic         issue;
  logic         read_issue;
  logic         pop;
  logic         finish;
  logic         flush;
  logic         read_ahead;
  logic         read_switch;
  logic         read_accept;
  logic         grant_delay;
  logic         data_arrive;
  logic [10:0]  read_word;
  logic [10:0]  read_limit;
  logic [1:0]   words_held;
  logic [1:0]   buffer_count;
  logic [1:0]   push_slot;
  logic [63:0]  word_buffer [3];

  // Once every word of a final chunk is requested, reads go on with the
  // next chunk's first words behind it in the buffer
  assign read_switch = avail_q && final_q && !read_ahead && next_avail_q && (read_word == word_limit);
  assign read_limit  = read_ahead ? next_word_limit : word_limit;

  assign dfa_read    = avail_q && (words_held != 2'd3) && (read_word < read_limit);
  assign dfa_addr    = read_word[9:0];
  assign dfa_word    = (read_ahead || scan_done) ? 11'd1024 : read_word;
  assign read_accept = dfa_read && dfa_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      read_ahead <= 1'b0;
    end else if (read_switch) begin
      read_ahead <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      grant_delay <= 1'b0;
      data_arrive <= 1'b0;
    end else begin
      grant_delay <= read_accept;
      data_arrive <= grant_delay;
    end
  end

  // Words buffered or in flight, at most the scanned word and two ahead
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      words_held <= 2'd0;
    end else begin
      words_held <= words_held + {1'b0, read_accept} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || read_switch) begin
      read_word <= 11'd0;
    end else if (read_accept) begin
      read_word <= read_word + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, data_arrive} - {1'b0, pop};
    end
  end

  // Head word in slot 0
  assign push_slot = buffer_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (data_arrive && (push_slot == 2'd0)) begin
      word_buffer[0] <= dfa_data;
    end else if (pop) begin
      word_buffer[0] <= word_buffer[1];
    end

    if (data_arrive && (push_slot == 2'd1)) begin
      word_buffer[1] <= dfa_data;
    end else if (pop) begin
      word_buffer[1] <= word_buffer[2];
    end

    if (data_arrive && (push_slot == 2'd2)) begin
      word_buffer[2] <= dfa_data;
    end
  end

  // ==========================================================================
  // Pair issue
  // ==========================================================================
  logic [13:0]  position;
  logic         at_end;
  logic         last_pair;
  logic         second_out;
  logic         pair_ready;
  logic [15:0]  pair_bytes;
  logic         record_pending;
  logic [2:0]   done_error;

  // A final chunk with no byte left still takes one cycle that carries only
  // the restart and the records (zero length, error, or late final)
  assign at_end     = final_q && !below({3'b000, position[13:1]}, {3'b000, pair_count});
  assign last_pair  = at_end || (final_q && (position[13:1] == pair_last));
  assign second_out = at_end || (last_pair && length_odd);
  assign pair_ready = at_end || (buffer_count != 2'd0);
  assign issue      = avail_q && pair_ready && !(last_pair && (summary_full || record_pending));
  assign read_issue = issue && !at_end;
  assign pop        = read_issue && ((position[2:1] == 2'd3) || last_pair);
  assign finish     = issue && last_pair;
  assign pair_bytes = word_buffer[0][16*position[2:1] +: 16];
  assign handover   = finish || scan_done;

  // Without read-ahead the buffer holds only words of the finished chunk,
  // some of them unused when an error ends it
  assign flush      = finish && !read_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      position <= 14'd0;
    end else if (read_issue) begin
      position <= position + 14'd2;
    end
  end

  // One chunk's records at a time between the last pair and the summary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      done_error     <= 3'd0;
      scan_done      <= 1'b0;
    end else begin
      scan_done <= finish;
      if (finish) begin
        record_pending <= 1'b1;
        done_error     <= error_q;
      end else if (record_load) begin
        record_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Transition tables
  // ==========================================================================
  logic         table_select;
  logic [7:0]   table_addr_first;
  logic [7:0]   table_addr_second;
  logic [63:0]  table_wdata;
  logic [63:0]  row_first_read;
  logic [63:0]  row_second_read;

  assign table_select      = row_write || read_issue;
  assign table_addr_first  = row_write ? {row_pair, odd_pending} : pair_bytes[7:0];
  assign table_addr_second = row_write ? {row_pair, odd_pending} : pair_bytes[15:8];
  assign table_wdata       = odd_pending ? odd_row : pat_data[63:0];

  sram_256x64 table_first (
    .clk   (clk),
    .ce    (table_select),
    .we    (row_write),
    .addr  (table_addr_first),
    .wdata (table_wdata),
    .rdata (row_first_read)
  );

  sram_256x64 table_second (
    .clk   (clk),
    .ce    (table_select),
    .we    (row_write),
    .addr  (table_addr_second),
    .wdata (table_wdata),
    .rdata (row_second_read)
  );

  // ==========================================================================
  // Row registers
  // ==========================================================================
  logic         read_valid;
  logic         read_last;
  logic         read_empty;
  logic         read_second_out;
  logic [11:0]  read_pair;
  logic         step_valid;
  logic         step_last;
  logic [11:0]  step_pair;
  logic [63:0]  row_first;
  logic [63:0]  row_second;
  logic [15:0]  accept_first;
  logic [15:0]  accept_second;
  logic [15:0]  accept_first_next;
  logic [15:0]  accept_second_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      step_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_last       <= last_pair;
    read_empty      <= at_end;
    read_second_out <= second_out;
    read_pair       <= position[12:1];
    step_last       <= read_last;
    step_pair       <= read_pair;
  end

  // Accepting flag of every entry, so the step needs no third select
  always_comb begin
    for (int state = 0; state < 16; state++) begin
      accept_first_next[state]  = accept_set[row_first_read[4*state +: 4]];
      accept_second_next[state] = accept_set[row_second_read[4*state +: 4]];
    end
  end

  // A second byte past the chunk end steps through the identity row
  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (read_empty) begin
        row_first     <= IDENTITY_ROW;
        accept_first  <= 16'd0;
      end else begin
        row_first     <= row_first_read;
        accept_first  <= accept_first_next;
      end
      if (read_empty || read_second_out) begin
        row_second    <= IDENTITY_ROW;
        accept_second <= 16'd0;
      end else begin
        row_second    <= row_second_read;
        accept_second <= accept_second_next;
      end
    end
  end

  // ==========================================================================
  // Tracks and records
  // ==========================================================================
  logic         count_valid;
  logic         count_last;
  logic [11:0]  count_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_last <= step_last;
    count_pair <= step_pair;
  end

  assign end_load     = step_valid && step_last;
  assign record_load  = count_valid && count_last;
  assign record_error = done_error;

  for (genvar track = 0; track < DFA_STATES; track++) begin : tracks
    logic [3:0]   state;
    logic [3:0]   middle;
    logic [3:0]   next;
    logic         match_first;
    logic         match_second;
    logic [12:0]  count;
    logic [12:0]  first;
    logic [12:0]  last;
    logic [13:0]  count_sum;
    logic [12:0]  count_next;
    logic [12:0]  first_next;
    logic [12:0]  last_next;

    // State loop: two selects and the register
    assign middle = row_first[4*state +: 4];
    assign next   = row_second[4*middle +: 4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= track[3:0];
      end else if (step_valid && step_last) begin
        state <= track[3:0];
      end else if (step_valid) begin
        state <= next;
      end
    end

    always_ff @(posedge clk) begin
      match_first  <= accept_first[state];
      match_second <= accept_second[middle];
    end

    // Statistics one cycle behind the states
    assign count_sum  = {1'b0, count} + {13'd0, match_first} + {13'd0, match_second};
    assign count_next = count_sum[13] ? 13'h1FFF : count_sum[12:0];

    always_comb begin
      first_next = first;
      if (count == 13'd0) begin
        if (match_first) begin
          first_next = {count_pair, 1'b0};
        end else if (match_second) begin
          first_next = {count_pair, 1'b1};
        end
      end
    end

    always_comb begin
      last_next = last;
      if (match_second) begin
        last_next = {count_pair, 1'b1};
      end else if (match_first) begin
        last_next = {count_pair, 1'b0};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || record_load) begin
        count <= 13'd0;
        first <= 13'd0;
        last  <= 13'd0;
      end else if (count_valid) begin
        count <= count_next;
        first <= first_next;
        last  <= last_next;
      end
    end

    assign end_state[4*track +: 4]     = next;
    assign record_count[13*track +: 13] = count_next;
    assign record_first[13*track +: 13] = first_next;
    assign record_last[13*track +: 13]  = last_next;
  end

  // ==========================================================================
  // Clock gate request
  // ==========================================================================
  assign dfa_busy = avail_q || odd_pending || grant_delay || data_arrive ||
                    read_valid || step_valid || count_valid || scan_done;

endmodule

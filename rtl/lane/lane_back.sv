// ----------------------------------------------------------------------------
// lane_back.sv  Lane back end: copier, queue, window and chunk state
// ----------------------------------------------------------------------------
module lane_back (
  input  logic        clk,
  input  logic        pin_clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [13:0] desc_len,
  input  logic        desc_file_start,
  input  logic [2:0]  desc_back_reach,
  input  logic [15:0] desc_seq,

  input  logic        tok_valid,
  output logic        tok_ready,
  input  logic [1:0]  tok_kind,
  input  logic [15:0] tok_lit,
  input  logic [8:0]  tok_length,
  input  logic [15:0] tok_distance,
  input  logic [1:0]  tok_error,

  input  logic        bank_read,
  input  logic [9:0]  bank_addr,
  output logic [63:0] bank_data,

  input  logic        fill_valid,
  input  logic [9:0]  fill_addr,
  input  logic [63:0] fill_data,
  input  logic [7:0]  fill_mask,
  input  logic        fill_last,
  input  logic        fill_error,
  output logic        fill_credit,

  output logic        refq_valid,
  output logic [5:0]  refq_tag,
  output logic [12:0] refq_dest,
  output logic [8:0]  refq_length,
  output logic [15:0] refq_distance,

  output logic [15:0] chunk_seq,
  output logic        chunk_active,
  output logic        chunk_decoded,
  output logic [10:0] chunk_written,
  output logic        chunk_final,
  input  logic        chunk_release,

  output logic        scan_avail,
  output logic [13:0] scan_len,
  output logic [13:0] scan_limit,
  output logic        scan_final,
  output logic [2:0]  scan_error,
  output logic        scan_next_avail,
  output logic [13:0] scan_next_len,
  output logic [13:0] scan_next_limit,
  output logic        scan_next_final,
  output logic [2:0]  scan_next_error,
  input  logic        scan_done,
  input  logic [10:0] dfa_word,

  input  logic        dfa_read,
  input  logic [9:0]  dfa_addr,
  output logic        dfa_grant,
  output logic [63:0] dfa_data,

  output logic        busy
);

  // ==========================================================================
  // Unit connections
  // ==========================================================================
  logic        start;

  logic        queue_push;
  logic [12:0] queue_dest;
  logic [13:0] queue_end;
  logic [15:0] queue_distance;
  logic        queue_full;
  logic        queue_empty;
  logic [12:0] check_start;
  logic [13:0] check_end;
  logic        check_overlap;
  logic        head_valid;
  logic [12:0] head_dest;

  logic [10:0] write_limit;

  logic        copy_read_high;
  logic [9:0]  copy_addr_high;
  logic        copy_grant_high;
  logic [63:0] copy_data_high;
  logic        copy_read_low;
  logic [9:0]  copy_addr_low;
  logic        copy_grant_low;
  logic [63:0] copy_data_low;
  logic        copy_write;
  logic [9:0]  copy_write_addr;
  logic [63:0] copy_write_data;
  logic        copy_write_grant;

  logic        fill_done;
  logic        fill_done_error;
  logic        bank_busy;
  logic        fill_write;
  logic [9:0]  fill_write_addr;
  logic [63:0] fill_write_data;

  logic [10:0] written_words;
  logic [13:0] written_bytes;
  logic        decoded;
  logic        copy_index_error;
  logic [1:0]  end_error;

  // ==========================================================================
  // Decode chunk and held scan chunk
  // ==========================================================================
  logic        decode_active;
  logic [15:0] decode_seq;
  logic [13:0] decode_len;
  logic        decode_scanned;
  logic        fill_index_error;
  logic        decode_final;
  logic [2:0]  decode_error;
  logic [13:0] decode_scan_len;
  logic [13:0] decode_limit;
  logic [13:0] decode_limit_next;
  logic [13:0] decode_scan_limit;

  // A finished but unscanned chunk stays here while the next one decodes
  logic        scan_held;
  logic [13:0] held_len;
  logic [2:0]  held_error;

  logic        release_pulse;
  logic [3:1]  release_owed;
  logic        previous_free;
  logic        decode_done_scan;

  assign decode_error    = {copy_index_error || fill_index_error, end_error};
  assign decode_final    = decode_active && decoded && queue_empty;
  assign decode_scan_len = (decode_final && (decode_error != 3'd0)) ? 14'd0 : decode_len;

  // At most two chunks: the decode chunk and one older chunk still scanning
  assign desc_ready = (!decode_active || (decode_final && !scan_held)) && !release_owed[3];
  assign start      = desc_valid && desc_ready;

  assign decode_done_scan = decode_scanned || (scan_done && !scan_held);

  always_ff @(posedge clk) begin
    if (start) begin
      decode_len <= desc_len;
      held_len   <= decode_scan_len;
      held_error <= decode_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_active    <= 1'b0;
      decode_seq       <= 16'd0;
      decode_scanned   <= 1'b0;
      fill_index_error <= 1'b0;
      scan_held        <= 1'b0;
    end else if (start) begin
      decode_active    <= 1'b1;
      decode_seq       <= desc_seq;
      decode_scanned   <= 1'b0;
      fill_index_error <= 1'b0;
      scan_held        <= decode_active && !decode_done_scan;
    end else begin
      if (fill_done_error) begin
        fill_index_error <= 1'b1;
      end
      if (scan_done) begin
        if (scan_held) begin
          scan_held <= 1'b0;
        end else begin
          decode_scanned <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Row release
  // ==========================================================================
  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= chunk_release;
    end
  end

  // Releases owed (chunks started less releases received) as a thermometer
  // code. The decode chunk writes once only its own release is owed. A chunk
  // that ends before its first write is final without a release, so nothing
  // else bounds the count, and a start waits while three are owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_owed <= 3'b000;
    end else if (start && !release_pulse) begin
      release_owed <= {release_owed[2:1], 1'b1};
    end else if (release_pulse && !start) begin
      release_owed <= {1'b0, release_owed[3:2]};
    end
  end

  assign previous_free = !release_owed[2];

  always_comb begin
    if (!previous_free) begin
      write_limit = 11'd0;
    end else if (scan_held) begin
      write_limit = dfa_word;
    end else begin
      write_limit = 11'd1024;
    end
  end

  // ==========================================================================
  // Scan interface
  // ==========================================================================
  // Bytes safe to scan never decrease: a new queue entry starts at or after
  // every byte already written, and no byte of it is written before it
  // reaches the queue storage
  always_comb begin
    decode_limit_next = written_bytes;
    if (head_valid && ({1'b0, head_dest} < decode_limit_next)) begin
      decode_limit_next = {1'b0, head_dest};
    end
    if (decode_len < decode_limit_next) begin
      decode_limit_next = decode_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      decode_limit <= 14'd0;
    end else begin
      decode_limit <= decode_limit_next;
    end
  end

  assign decode_scan_limit = decode_final ? decode_scan_len : decode_limit;

  assign scan_avail = scan_held || (decode_active && !decode_scanned);
  assign scan_final = scan_held || decode_final;
  assign scan_len   = scan_held ? held_len : decode_scan_len;
  assign scan_limit = scan_held ? held_len : decode_scan_limit;
  assign scan_error = scan_held ? held_error : decode_error;

  // Decode chunk behind a held scan chunk, so the DFA can start it at once
  assign scan_next_avail = scan_held;
  assign scan_next_len   = decode_scan_len;
  assign scan_next_limit = decode_scan_limit;
  assign scan_next_final = decode_final;
  assign scan_next_error = decode_error;

  // ==========================================================================
  // Chunk status port registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_seq     <= 16'd0;
      chunk_active  <= 1'b0;
      chunk_decoded <= 1'b0;
      chunk_written <= 11'd0;
      chunk_final   <= 1'b0;
    end else begin
      chunk_seq     <= decode_seq;
      chunk_active  <= decode_active;
      chunk_decoded <= decode_active && decoded;
      chunk_written <= written_words;
      chunk_final   <= decode_final;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  match_copier copier (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_len        (desc_len),
    .start_file       (desc_file_start),
    .start_reach      (desc_back_reach),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_kind         (tok_kind),
    .tok_lit          (tok_lit),
    .tok_length       (tok_length),
    .tok_distance     (tok_distance),
    .tok_error        (tok_error),
    .queue_push       (queue_push),
    .queue_dest       (queue_dest),
    .queue_end        (queue_end),
    .queue_distance   (queue_distance),
    .queue_full       (queue_full),
    .check_start      (check_start),
    .check_end        (check_end),
    .check_overlap    (check_overlap),
    .write_limit      (write_limit),
    .copy_read_high   (copy_read_high),
    .copy_addr_high   (copy_addr_high),
    .copy_grant_high  (copy_grant_high),
    .copy_data_high   (copy_data_high),
    .copy_read_low    (copy_read_low),
    .copy_addr_low    (copy_addr_low),
    .copy_grant_low   (copy_grant_low),
    .copy_data_low    (copy_data_low),
    .copy_write       (copy_write),
    .copy_write_addr  (copy_write_addr),
    .copy_write_data  (copy_write_data),
    .copy_write_grant (copy_write_grant),
    .fill_write       (fill_write),
    .fill_write_addr  (fill_write_addr),
    .fill_write_data  (fill_write_data),
    .written_words    (written_words),
    .written_bytes    (written_bytes),
    .decoded          (decoded),
    .index_error      (copy_index_error),
    .end_error        (end_error)
  );

  backref_queue queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (queue_push),
    .push_dest     (queue_dest),
    .push_end      (queue_end),
    .push_distance (queue_distance),
    .full          (queue_full),
    .empty         (queue_empty),
    .check_start   (check_start),
    .check_end     (check_end),
    .check_overlap (check_overlap),
    .pop           (fill_done),
    .head_valid    (head_valid),
    .head_dest     (head_dest),
    .refq_valid    (refq_valid),
    .refq_tag      (refq_tag),
    .refq_dest     (refq_dest),
    .refq_length   (refq_length),
    .refq_distance (refq_distance)
  );

  window_bank bank (
    .clk              (clk),
    .pin_clk          (pin_clk),
    .rst_n            (rst_n),
    .bank_read        (bank_read),
    .bank_addr        (bank_addr),
    .bank_data        (bank_data),
    .fill_valid       (fill_valid),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_mask        (fill_mask),
    .fill_last        (fill_last),
    .fill_error       (fill_error),
    .fill_credit      (fill_credit),
    .fill_done        (fill_done),
    .fill_done_error  (fill_done_error),
    .fill_write       (fill_write),
    .fill_write_addr  (fill_write_addr),
    .fill_write_data  (fill_write_data),
    .dfa_read         (dfa_read),
    .dfa_addr         (dfa_addr),
    .dfa_grant        (dfa_grant),
    .dfa_data         (dfa_data),
    .copy_read_high   (copy_read_high),
    .copy_addr_high   (copy_addr_high),
    .copy_grant_high  (copy_grant_high),
    .copy_data_high   (copy_data_high),
    .copy_read_low    (copy_read_low),
    .copy_addr_low    (copy_addr_low),
    .copy_grant_low   (copy_grant_low),
    .copy_data_low    (copy_data_low),
    .copy_write       (copy_write),
    .copy_write_addr  (copy_write_addr),
    .copy_write_data  (copy_write_data),
    .copy_write_grant (copy_write_grant),
    .busy             (bank_busy)
  );

  // ==========================================================================
  // Clock gate request
  // ==========================================================================
  // A chunk keeps the back end clocked from its descriptor until it is final
  // and scanned. Fills, remote reads and releases wake it from their port
  // registers on the root clock.
  assign busy = desc_valid || tok_valid || release_pulse || bank_busy || scan_avail ||
                (decode_active && !decode_final);

endmodule

// ----------------------------------------------------------------------------
// lane_front.sv  Lane front end from feed beats to tokens
// ----------------------------------------------------------------------------
module lane_front (
  input  logic         clk,
  input  logic         pin_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         feed_valid,
  input  logic [1:0]   feed_kind,
  input  logic         feed_last,
  input  logic [127:0] feed_data,
  output logic         feed_credit,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [13:0]  desc_len,
  output logic         desc_file_start,
  output logic [2:0]   desc_back_reach,
  output logic [15:0]  desc_seq,

  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [1:0]   tok_kind,
  output logic [15:0]  tok_lit,
  output logic [8:0]   tok_length,
  output logic [15:0]  tok_distance,
  output logic [1:0]   tok_error,

  output logic         pat_valid,
  input  logic         pat_ready,
  output logic         pat_first,
  output logic         pat_last,
  output logic [127:0] pat_data,

  output logic         busy
);

  // feed head
  logic         head_valid;
  logic [1:0]   head_kind;
  logic         head_last;
  logic [127:0] head_data;
  logic         aligner_pop;
  logic         decoder_pop;

  // bit stream
  logic [63:0]  look;
  logic         enough;
  logic         ended;
  logic [8:0]   available;
  logic [19:0]  position;
  logic [5:0]   decoder_consume;
  logic [5:0]   parser_consume;
  logic         seek;
  logic [19:0]  seek_position;
  logic         chunk_clear;
  logic         chunk_open;
  logic         flush;
  logic         flush_done;

  // header parse
  logic         parse_start;
  logic [1:0]   parse_mode;
  logic [11:0]  header_bits;
  logic [6:0]   first_bit;
  logic [15:0]  stored_remain;
  logic         parse_done;
  logic         parse_stored;
  logic         parse_final;
  logic [15:0]  parse_count;
  logic [1:0]   parse_error;

  // table build
  logic             build_start;
  logic             build_fixed;
  logic             build_done;
  logic             build_error;
  logic             fixed_loaded;
  logic [3:0]       store_length;
  logic             store_shift;
  logic [15:1][8:0] literal_count;
  logic [15:1][5:0] distance_count;

  // table reads
  logic         read_enable;
  logic [8:0]   read_index;
  logic [27:0]  literal_entry_low;
  logic [27:0]  literal_entry_high;
  logic [27:0]  distance_entry;
  logic         long_distance;
  logic [14:0]  long_bits;
  logic [27:0]  long_entry;

  // clock gate requests
  logic         feed_busy;
  logic         parser_busy;
  logic         builder_busy;
  logic         decoder_busy;

  assign busy = feed_busy || parser_busy || builder_busy || decoder_busy;

  feed_buffer feed (
    .clk         (clk),
    .pin_clk     (pin_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .feed_valid  (feed_valid),
    .feed_kind   (feed_kind),
    .feed_last   (feed_last),
    .feed_data   (feed_data),
    .feed_credit (feed_credit),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_last   (head_last),
    .head_data   (head_data),
    .head_pop    (aligner_pop | decoder_pop),
    .pat_valid   (pat_valid),
    .pat_ready   (pat_ready),
    .pat_first   (pat_first),
    .pat_last    (pat_last),
    .pat_data    (pat_data),
    .busy        (feed_busy)
  );

  bit_aligner aligner (
    .clk           (clk),
    .rst_n         (rst_n),
    .chunk_clear   (chunk_clear),
    .chunk_open    (chunk_open),
    .flush         (flush),
    .flush_done    (flush_done),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_last     (head_last),
    .head_data     (head_data),
    .head_pop      (aligner_pop),
    .consume       (decoder_consume | parser_consume),
    .seek          (seek),
    .seek_position (seek_position),
    .look          (look),
    .enough        (enough),
    .ended         (ended),
    .available     (available),
    .position      (position)
  );

  header_parser parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .parse_start    (parse_start),
    .parse_mode     (parse_mode),
    .header_bits    (header_bits),
    .first_bit      (first_bit),
    .stored_remain  (stored_remain),
    .parse_done     (parse_done),
    .parse_stored   (parse_stored),
    .parse_final    (parse_final),
    .parse_count    (parse_count),
    .parse_error    (parse_error),
    .look           (look),
    .enough         (enough),
    .ended          (ended),
    .available      (available),
    .position       (position),
    .consume        (parser_consume),
    .seek           (seek),
    .seek_position  (seek_position),
    .build_start    (build_start),
    .build_fixed    (build_fixed),
    .build_done     (build_done),
    .build_error    (build_error),
    .fixed_loaded   (fixed_loaded),
    .store_length   (store_length),
    .store_shift    (store_shift),
    .literal_count  (literal_count),
    .distance_count (distance_count),
    .busy           (parser_busy)
  );

  table_builder builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .build_start        (build_start),
    .build_fixed        (build_fixed),
    .build_done         (build_done),
    .build_error        (build_error),
    .fixed_loaded       (fixed_loaded),
    .store_length       (store_length),
    .store_shift        (store_shift),
    .literal_count      (literal_count),
    .distance_count     (distance_count),
    .read_enable        (read_enable),
    .read_index         (read_index[7:0]),
    .literal_entry_low  (literal_entry_low),
    .literal_entry_high (literal_entry_high),
    .distance_entry     (distance_entry),
    .long_bits          (long_bits),
    .long_distance      (long_distance),
    .long_entry         (long_entry),
    .busy               (builder_busy)
  );

  token_decoder decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_data          (head_data),
    .head_pop           (decoder_pop),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_len           (desc_len),
    .desc_file_start    (desc_file_start),
    .desc_back_reach    (desc_back_reach),
    .desc_seq           (desc_seq),
    .tok_valid          (tok_valid),
    .tok_ready          (tok_ready),
    .tok_kind           (tok_kind),
    .tok_lit            (tok_lit),
    .tok_length         (tok_length),
    .tok_distance       (tok_distance),
    .tok_error          (tok_error),
    .look               (look),
    .enough             (enough),
    .ended              (ended),
    .available          (available),
    .consume            (decoder_consume),
    .chunk_clear        (chunk_clear),
    .chunk_open         (chunk_open),
    .flush              (flush),
    .flush_done         (flush_done),
    .parse_start        (parse_start),
    .parse_mode         (parse_mode),
    .header_bits        (header_bits),
    .first_bit          (first_bit),
    .stored_remain      (stored_remain),
    .parse_done         (parse_done),
    .parse_stored       (parse_stored),
    .parse_final        (parse_final),
    .parse_count        (parse_count),
    .parse_error        (parse_error),
    .read_enable        (read_enable),
    .read_index         (read_index),
    .literal_entry_low  (literal_entry_low),
    .literal_entry_high (literal_entry_high),
    .distance_entry     (distance_entry),
    .long_distance      (long_distance),
    .long_bits          (long_bits),
    .long_entry         (long_entry),
    .busy               (decoder_busy)
  );

endmodule

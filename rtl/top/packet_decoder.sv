// ----------------------------------------------------------------------------
// packet_decoder.sv  Stream packet parsing, dealing checks, lane feed
// ----------------------------------------------------------------------------
module packet_decoder #(
  parameter int PENDING_LIMIT = 56
) (
  input  logic         clk,
  input  logic         rst_n,

  // stream beats
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  // lane feed bus
  output logic [7:0]   feed_valid,
  output logic [1:0]   feed_kind,
  output logic         feed_last,
  output logic [127:0] feed_data,
  input  logic [7:0]   feed_credit,

  // dispatch
  output logic         disp_valid,
  output logic [15:0]  disp_seq,
  output logic [13:0]  disp_len,
  output logic         disp_file_start,
  output logic [2:0]   disp_back_reach,

  // stitcher
  input  logic [7:0]   results_pending,
  output logic         pattern_loaded,

  // order-error records
  output logic         error_valid,
  input  logic         error_ready,
  output logic [63:0]  error_record,

  output logic         active
);

  localparam int         LANES           = 8;
  localparam int         CREDITS         = 16;
  localparam logic [3:0] TYPE_IDLE       = 4'd0;
  localparam logic [3:0] TYPE_PATTERN    = 4'd1;
  localparam logic [3:0] TYPE_DESCRIPTOR = 4'd2;
  localparam logic [3:0] TYPE_SEGMENT    = 4'd3;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_SEGMENT    = 2'd1;
  localparam logic [1:0] KIND_PATTERN    = 2'd2;

  typedef enum logic [2:0] {
    MODE_HEADER,
    MODE_DESCRIPTOR,
    MODE_FORWARD,
    MODE_DROP,
    MODE_HOLD
  } mode_t;

  import carry_tree::*;

  mode_t       mode;
  logic [7:0]  remaining;
  logic [2:0]  target_lane;
  logic        target_all;
  logic [1:0]  target_kind;
  logic        target_last;
  logic [15:0] chunk_seq;
  logic [15:0] chunk_mask;

  logic [LANES-1:0] open;
  logic [12:0]      open_seq    [LANES];
  logic [LANES-1:0] discard;
  logic [12:0]      discard_seq [LANES];
  logic             exclusive;
  logic [15:0]      expected_seq;
  logic             seq_known;
  logic             need_file_start;

  logic [4:0]       credit_count [LANES];
  logic [LANES-1:0] credit_ok;

  logic [3:0]  header_type;
  logic [7:0]  header_beats;
  logic        header_last;
  logic [15:0] header_seq;
  logic [2:0]  header_lane;
  logic        segment_open;
  logic        segment_discard;

  logic [2:0]  descriptor_lane;
  logic [13:0] descriptor_len;
  logic        descriptor_file_start;
  logic [2:0]  descriptor_back_reach;
  logic        descriptor_legal;
  logic        pending_full;

  logic             fire;
  logic             last_beat;
  logic [LANES-1:0] send_lanes;
  logic             raise_error;
  logic [11:0]      error_seq;

  // ==========================================================================
  // Field decode
  // ==========================================================================
  assign header_type  = in_data[3:0];
  assign header_beats = in_data[15:8];
  assign header_last  = in_data[16];
  assign header_seq   = in_data[47:32];
  assign header_lane  = header_seq[2:0];

  assign segment_open    = open[header_lane] & (open_seq[header_lane] == header_seq[15:3]);
  assign segment_discard = discard[header_lane] & (discard_seq[header_lane] == header_seq[15:3]);

  assign descriptor_lane       = chunk_seq[2:0];
  assign descriptor_len        = in_data[13:0];
  assign descriptor_file_start = in_data[56];
  assign descriptor_back_reach = in_data[59:57];

  // ==========================================================================
  // Dealing rules
  // ==========================================================================
  // rule 1: consecutive seq; rule 2: lane free; rule 3: whole chunk alone;
  // rule 4: file start after a pattern
  assign descriptor_legal = (~seq_known | (chunk_seq == expected_seq))
                          & ~open[descriptor_lane]
                          & ~exclusive
                          & ((descriptor_back_reach == 3'd0) | (open == '0))
                          & (~need_file_start | descriptor_file_start);

  // A legal descriptor waits while 56 results are outstanding. The scheduler's
  // chunk table of 64 entries must still hold the five chunks behind the
  // final frontier when the newest chunk is written.
  assign pending_full = results_pending >= 8'(PENDING_LIMIT);

  for (genvar lane = 0; lane < LANES; lane++) begin : credit_flags
    assign credit_ok[lane] = credit_count[lane] != 5'd0;
  end

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================
  always_comb begin
    in_ready = 1'b0;
    case (mode)
      MODE_HEADER: begin
        in_ready = ~error_valid;
      end
      MODE_DESCRIPTOR: begin
        if (descriptor_legal) begin
          in_ready = credit_ok[descriptor_lane] & ~pending_full;
        end else begin
          in_ready = ~error_valid;
        end
      end
      MODE_FORWARD: begin
        if (target_all) begin
          in_ready = &credit_ok;
        end else begin
          in_ready = credit_ok[target_lane];
        end
      end
      MODE_DROP: begin
        in_ready = 1'b1;
      end
      default: begin
        in_ready = 1'b0;
      end
    endcase
  end

  assign fire      = in_valid & in_ready;
  assign last_beat = remaining == 8'd1;

  // lanes written this cycle
  always_comb begin
    send_lanes = '0;
    if (fire && mode == MODE_DESCRIPTOR && descriptor_legal) begin
      send_lanes[descriptor_lane] = 1'b1;
    end else if (fire && mode == MODE_FORWARD) begin
      if (target_all) begin
        send_lanes = '1;
      end else begin
        send_lanes[target_lane] = 1'b1;
      end
    end
  end

  // order errors
  always_comb begin
    raise_error = 1'b0;
    error_seq   = header_seq[11:0];
    if (fire && mode == MODE_HEADER) begin
      case (header_type)
        TYPE_IDLE: begin
          raise_error = 1'b0;
        end
        TYPE_PATTERN: begin
          raise_error = open != '0;
        end
        TYPE_DESCRIPTOR: begin
          raise_error = 1'b0;
        end
        TYPE_SEGMENT: begin
          raise_error = ~segment_open & ~segment_discard;
        end
        default: begin
          raise_error = 1'b1;
        end
      endcase
    end else if (fire && mode == MODE_DESCRIPTOR && !descriptor_legal) begin
      raise_error = 1'b1;
      error_seq   = chunk_seq[11:0];
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode            <= MODE_HEADER;
      remaining       <= '0;
      target_lane     <= '0;
      target_all      <= 1'b0;
      target_kind     <= KIND_SEGMENT;
      target_last     <= 1'b0;
      chunk_seq       <= '0;
      chunk_mask      <= 16'd1;
      open            <= '0;
      discard         <= '0;
      exclusive       <= 1'b0;
      expected_seq    <= '0;
      seq_known       <= 1'b0;
      need_file_start <= 1'b0;
      pattern_loaded  <= 1'b0;
    end else begin
      case (mode)

        // header beat
        MODE_HEADER: begin
          if (fire) begin
            remaining <= header_beats;
            case (header_type)
              TYPE_PATTERN: begin
                if (header_beats != 8'd0) begin
                  mode <= (open != '0) ? MODE_DROP : MODE_HOLD;
                end
              end
              TYPE_DESCRIPTOR: begin
                chunk_seq  <= header_seq;
                chunk_mask <= step_mask(header_seq);
                if (header_beats != 8'd0) begin
                  mode <= MODE_DESCRIPTOR;
                end
              end
              TYPE_SEGMENT: begin
                target_lane <= header_lane;
                target_all  <= 1'b0;
                target_kind <= KIND_SEGMENT;
                target_last <= header_last;
                if (segment_open) begin
                  if (header_last) begin
                    open[header_lane] <= 1'b0;
                    exclusive         <= 1'b0;
                  end
                  if (header_beats != 8'd0) begin
                    mode <= MODE_FORWARD;
                  end
                end else begin
                  if (segment_discard) begin
                    discard[header_lane] <= ~header_last;
                  end else if (!header_last) begin
                    discard[header_lane]     <= 1'b1;
                    discard_seq[header_lane] <= header_seq[15:3];
                  end
                  if (header_beats != 8'd0) begin
                    mode <= MODE_DROP;
                  end
                end
              end
              default: begin
                mode <= MODE_HEADER;
              end
            endcase
          end
        end

        // descriptor payload
        MODE_DESCRIPTOR: begin
          if (fire) begin
            remaining <= remaining - 8'd1;
            mode      <= last_beat ? MODE_HEADER : MODE_DROP;
            if (descriptor_legal) begin
              open[descriptor_lane]     <= 1'b1;
              open_seq[descriptor_lane] <= chunk_seq[15:3];
              exclusive                 <= descriptor_back_reach != 3'd0;
              expected_seq              <= chunk_seq ^ chunk_mask;
              seq_known                 <= 1'b1;
              need_file_start           <= 1'b0;
              if (discard_seq[descriptor_lane] == chunk_seq[15:3]) begin
                discard[descriptor_lane] <= 1'b0;
              end
            end else begin
              discard[descriptor_lane]     <= 1'b1;
              discard_seq[descriptor_lane] <= chunk_seq[15:3];
            end
          end
        end

        // payload to lanes
        MODE_FORWARD: begin
          if (fire) begin
            remaining <= remaining - 8'd1;
            if (last_beat) begin
              mode <= MODE_HEADER;
            end
          end
        end

        // payload discarded
        MODE_DROP: begin
          if (fire) begin
            remaining <= remaining - 8'd1;
            if (last_beat) begin
              mode <= MODE_HEADER;
            end
          end
        end

        // pattern waits for every earlier result
        MODE_HOLD: begin
          if (results_pending == 8'd0) begin
            mode            <= MODE_FORWARD;
            target_all      <= 1'b1;
            target_kind     <= KIND_PATTERN;
            target_last     <= 1'b1;
            pattern_loaded  <= 1'b1;
            need_file_start <= 1'b1;
          end
        end

        default: begin
          mode <= MODE_HEADER;
        end

      endcase
    end
  end

  // ==========================================================================
  // Feed credits
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[lane] <= 5'(CREDITS);
      end else begin
        credit_count[lane] <= credit_count[lane] + {4'd0, feed_credit[lane]} - {4'd0, send_lanes[lane]};
      end
    end
  end

  // ==========================================================================
  // Feed bus and dispatch
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
      disp_valid <= 1'b0;
    end else begin
      feed_valid <= send_lanes;
      disp_valid <= fire & (mode == MODE_DESCRIPTOR) & descriptor_legal;
    end
  end

  always_ff @(posedge clk) begin
    if (send_lanes != '0) begin
      if (mode == MODE_DESCRIPTOR) begin
        feed_kind <= KIND_DESCRIPTOR;
        feed_last <= 1'b0;
        feed_data <= {chunk_seq, in_data[111:0]};
      end else begin
        feed_kind <= target_kind;
        feed_last <= target_last & last_beat;
        feed_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && mode == MODE_DESCRIPTOR && descriptor_legal) begin
      disp_seq        <= chunk_seq;
      disp_len        <= descriptor_len;
      disp_file_start <= descriptor_file_start;
      disp_back_reach <= descriptor_back_reach;
    end
  end

  // ==========================================================================
  // Order-error record
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid  <= 1'b0;
      error_record <= '0;
    end else if (raise_error) begin
      error_valid  <= 1'b1;
      error_record <= {error_seq, 1'b0, 1'b1, 50'd0};
    end else if (error_ready) begin
      error_valid  <= 1'b0;
    end
  end

  // ==========================================================================
  // Clock gate wake
  // ==========================================================================
  // Credits still out keep the clock on, so no returning credit is missed.
  always_comb begin
    active = in_valid | (mode != MODE_HEADER) | error_valid | disp_valid | (feed_valid != '0);
    for (int lane = 0; lane < LANES; lane++) begin
      active = active | ~credit_count[lane][4];
    end
  end

endmodule

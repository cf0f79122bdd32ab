// ----------------------------------------------------------------------------
// window_bank.sv  Interleaved chunk window with fixed-priority ports
// ----------------------------------------------------------------------------
module window_bank (
  input  logic        clk,
  input  logic        pin_clk,
  input  logic        rst_n,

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
  output logic        fill_done,
  output logic        fill_done_error,
  output logic        fill_write,
  output logic [9:0]  fill_write_addr,
  output logic [63:0] fill_write_data,

  input  logic        dfa_read,
  input  logic [9:0]  dfa_addr,
  output logic        dfa_grant,
  output logic [63:0] dfa_data,

  input  logic        copy_read_high,
  input  logic [9:0]  copy_addr_high,
  output logic        copy_grant_high,
  output logic [63:0] copy_data_high,
  input  logic        copy_read_low,
  input  logic [9:0]  copy_addr_low,
  output logic        copy_grant_low,
  output logic [63:0] copy_data_low,
  input  logic        copy_write,
  input  logic [9:0]  copy_write_addr,
  input  logic [63:0] copy_write_data,
  output logic        copy_write_grant,

  output logic        busy
);

  localparam int FILL_DEPTH = 4;

  logic [63:0] sram_rdata [4];
  logic [3:0]  sram_ce;
  logic [3:0]  sram_we;
  logic [7:0]  sram_row   [4];
  logic [63:0] sram_wdata [4];

  // ==========================================================================
  // Remote read port
  // ==========================================================================
  // The read and fill port registers run on the lane's root clock, so that a
  // request opens the back end's clock gate from a register.
  logic       remote_valid;
  logic [9:0] remote_addr;
  logic       remote_pending;
  logic [1:0] remote_way;

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      remote_valid <= 1'b0;
    end else begin
      remote_valid <= bank_read;
    end
    remote_addr <= bank_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_pending <= 1'b0;
    end else begin
      remote_pending <= remote_valid;
    end
  end

  always_ff @(posedge clk) begin
    remote_way  <= remote_addr[1:0];
    if (remote_pending) begin
      bank_data <= sram_rdata[remote_way];
    end
  end

  // ==========================================================================
  // Fill port registers and buffer
  // ==========================================================================
  logic        fill_in_valid;
  logic [9:0]  fill_in_addr;
  logic [63:0] fill_in_data;
  logic [7:0]  fill_in_mask;
  logic        fill_in_last;
  logic        fill_in_error;

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= fill_valid;
    end
  end

  always_ff @(posedge pin_clk) begin
    fill_in_addr  <= fill_addr;
    fill_in_data  <= fill_data;
    fill_in_mask  <= fill_mask;
    fill_in_last  <= fill_last;
    fill_in_error <= fill_error;
  end

  logic [9:0]  queue_addr  [FILL_DEPTH];
  logic [63:0] queue_data  [FILL_DEPTH];
  logic [7:0]  queue_mask  [FILL_DEPTH];
  logic        queue_last  [FILL_DEPTH];
  logic        queue_error [FILL_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  // Read stage (buffer head)
  logic        read_valid;
  logic        read_access;
  logic [9:0]  read_addr;
  logic        read_slot;
  logic        read_try;
  logic        read_request;
  logic        read_grant;
  logic        read_fire;

  // Merge stage
  logic        merge_valid;
  logic        merge_access;
  logic [9:0]  merge_addr;
  logic [63:0] merge_data;
  logic [7:0]  merge_mask;
  logic        merge_last;
  logic        merge_error;
  logic [63:0] merge_word;

  // Write stage
  logic        write_valid;
  logic        write_access;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic        write_last;
  logic        write_error;
  logic        write_request;
  logic        write_grant;
  logic        write_done;

  assign read_valid  = (queue_count != 3'd0);
  assign read_addr   = queue_addr[queue_head];
  assign read_access = !queue_error[queue_head] && (queue_mask[queue_head] != 8'd0);

  // A read issues only while the write stage empties, so the merge result
  // always finds it free. A read of the word being written meets that write
  // at the same SRAM and loses to it, so fills of one word stay in order.
  assign read_slot    = !merge_valid && (!write_valid || write_done);
  assign read_try     = read_valid && read_slot;
  assign read_request = read_try && read_access;
  assign read_fire    = read_try && (!read_access || read_grant);

  assign write_request = write_valid && write_access;
  assign write_done    = write_valid && (!write_access || write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fill_in_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (read_fire) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, fill_in_valid} - {2'd0, read_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_in_valid) begin
      queue_addr[queue_tail]  <= fill_in_addr;
      queue_data[queue_tail]  <= fill_in_data;
      queue_mask[queue_tail]  <= fill_in_mask;
      queue_last[queue_tail]  <= fill_in_last;
      queue_error[queue_tail] <= fill_in_error;
    end
  end

  // Merge and write stages
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (merge_mask[byte_index]) begin
        merge_word[8*byte_index +: 8] = merge_data[8*byte_index +: 8];
      end else begin
        merge_word[8*byte_index +: 8] = sram_rdata[merge_addr[1:0]][8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      merge_valid <= read_fire;
      if (merge_valid) begin
        write_valid <= 1'b1;
      end else if (write_done) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      merge_access <= read_access;
      merge_addr   <= read_addr;
      merge_data   <= queue_data[queue_head];
      merge_mask   <= queue_mask[queue_head];
      merge_last   <= queue_last[queue_head];
      merge_error  <= queue_error[queue_head];
    end
    if (merge_valid) begin
      write_access <= merge_access;
      write_addr   <= merge_addr;
      write_data   <= merge_word;
      write_last   <= merge_last;
      write_error  <= merge_error;
    end
  end

  // Credit and completion pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit     <= 1'b0;
      fill_done       <= 1'b0;
      fill_done_error <= 1'b0;
    end else begin
      fill_credit     <= read_fire;
      fill_done       <= write_done && write_last;
      fill_done_error <= write_done && write_last && write_error;
    end
  end

  assign fill_write      = write_request && write_grant;
  assign fill_write_addr = write_addr;
  assign fill_write_data = write_data;

  // ==========================================================================
  // Arbitration per SRAM
  // ==========================================================================
  logic [3:0] remote_hit;
  logic [3:0] fill_write_hit;
  logic [3:0] fill_read_hit;
  logic [3:0] dfa_hit;
  logic [3:0] copy_high_hit;
  logic [3:0] copy_low_hit;
  logic [3:0] copy_write_hit;

  logic [3:0] above_fill_write;
  logic [3:0] above_fill_read;
  logic [3:0] above_dfa;
  logic [3:0] above_copy_high;
  logic [3:0] above_copy_low;
  logic [3:0] above_copy_write;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      remote_hit[way]     = remote_valid && (remote_addr[1:0] == way[1:0]);
      fill_write_hit[way] = write_request && (write_addr[1:0] == way[1:0]);
      fill_read_hit[way]  = read_request && (read_addr[1:0] == way[1:0]);
      dfa_hit[way]        = dfa_read && (dfa_addr[1:0] == way[1:0]);
      copy_high_hit[way]  = copy_read_high && (copy_addr_high[1:0] == way[1:0]);
      copy_low_hit[way]   = copy_read_low && (copy_addr_low[1:0] == way[1:0]);
      copy_write_hit[way] = copy_write && (copy_write_addr[1:0] == way[1:0]);
    end
  end

  assign above_fill_write = remote_hit;
  assign above_fill_read  = above_fill_write | fill_write_hit;
  assign above_dfa        = above_fill_read | fill_read_hit;
  assign above_copy_high  = above_dfa | dfa_hit;
  assign above_copy_low   = above_copy_high | copy_high_hit;
  assign above_copy_write = above_copy_low | copy_low_hit;

  assign write_grant      = |(fill_write_hit & ~above_fill_write);
  assign read_grant       = |(fill_read_hit & ~above_fill_read);
  assign dfa_grant        = |(dfa_hit & ~above_dfa);
  assign copy_grant_high  = |(copy_high_hit & ~above_copy_high);
  assign copy_grant_low   = |(copy_low_hit & ~above_copy_low);
  assign copy_write_grant = |(copy_write_hit & ~above_copy_write);

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      sram_ce[way]    = above_copy_write[way] | copy_write_hit[way];
      sram_we[way]    = 1'b0;
      sram_row[way]   = copy_write_addr[9:2];
      sram_wdata[way] = copy_write_data;
      if (remote_hit[way]) begin
        sram_row[way] = remote_addr[9:2];
      end else if (fill_write_hit[way]) begin
        sram_we[way]    = 1'b1;
        sram_row[way]   = write_addr[9:2];
        sram_wdata[way] = write_data;
      end else if (fill_read_hit[way]) begin
        sram_row[way] = read_addr[9:2];
      end else if (dfa_hit[way]) begin
        sram_row[way] = dfa_addr[9:2];
      end else if (copy_high_hit[way]) begin
        sram_row[way] = copy_addr_high[9:2];
      end else if (copy_low_hit[way]) begin
        sram_row[way] = copy_addr_low[9:2];
      end else if (copy_write_hit[way]) begin
        sram_we[way] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================
  logic       dfa_pending;
  logic [1:0] dfa_way;
  logic [1:0] copy_way_high;
  logic [1:0] copy_way_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfa_pending <= 1'b0;
    end else begin
      dfa_pending <= dfa_grant;
    end
  end

  always_ff @(posedge clk) begin
    dfa_way       <= dfa_addr[1:0];
    copy_way_high <= copy_addr_high[1:0];
    copy_way_low  <= copy_addr_low[1:0];
    if (dfa_pending) begin
      dfa_data <= sram_rdata[dfa_way];
    end
  end

  assign copy_data_high = sram_rdata[copy_way_high];
  assign copy_data_low  = sram_rdata[copy_way_low];

  // ==========================================================================
  // Window SRAMs (word w in way w mod 4, row w / 4)
  // ==========================================================================
  for (genvar way = 0; way < 4; way++) begin : g_way
    sram_256x64 memory (
      .clk   (clk),
      .ce    (sram_ce[way]),
      .we    (sram_we[way]),
      .addr  (sram_row[way]),
      .wdata (sram_wdata[way]),
      .rdata (sram_rdata[way])
    );
  end

  // ==========================================================================
  // Clock gate request
  // ==========================================================================
  assign busy = remote_valid || remote_pending || fill_in_valid || read_valid ||
                merge_valid || write_valid || fill_credit || fill_done ||
                dfa_pending;

endmodule

// ----------------------------------------------------------------------------
// stream_fifo.sv  Asynchronous stream FIFO, fabric to core
// ----------------------------------------------------------------------------
module stream_fifo #(
  parameter int WIDTH = 128
) (
  // fabric side
  input  logic             write_clk,
  input  logic             storage_clk,
  input  logic             write_rst_n,
  input  logic             port_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_enable,

  // core side
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] storage [DEPTH];

  logic             write_open;
  logic             write_accept;
  logic [4:0]       write_binary;
  logic [4:0]       write_binary_plus;
  logic [4:0]       write_binary_next;
  logic [4:0]       write_gray;
  logic [4:0]       read_gray_synced;
  logic [4:0]       full_target;
  logic             full_if_hold;
  logic             full_if_write;
  logic             full_next;
  logic             store_valid;
  logic [3:0]       store_index;
  logic [WIDTH-1:0] store_data;

  logic       read_held;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_next;
  logic [4:0] write_gray_synced;
  logic       empty;
  logic       load;

  // ==========================================================================
  // Write side
  // ==========================================================================
  // The port closes on port_rst_n, which falls a cycle ahead of write_rst_n
  // and stays low while it is, so no transfer is taken that the pointer
  // reset would lose. Both outcomes of the full compare are formed from
  // registers, so the port's valid only selects one.
  assign write_ready       = write_open & port_rst_n;
  assign write_accept      = write_valid & write_ready;
  assign write_binary_plus = write_binary + 5'd1;
  assign write_binary_next = write_accept ? write_binary_plus : write_binary;
  assign full_target       = {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign full_if_hold      = (write_binary ^ (write_binary >> 1)) == full_target;
  assign full_if_write     = (write_binary_plus ^ (write_binary_plus >> 1)) == full_target;
  assign full_next         = write_accept ? full_if_write : full_if_hold;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_open   <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_open   <= ~full_next;
    end
  end

  // An accepted word is registered and enters the storage in the next
  // cycle, so the port's valid reaches the accept register and the pointer
  // only, not the enables of every storage word. The pointer that the read
  // side sees moves with that storage write, one cycle after the accept.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      store_valid <= 1'b0;
      write_gray  <= '0;
    end else begin
      store_valid <= write_accept;
      write_gray  <= write_binary ^ (write_binary >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      store_index <= write_binary[3:0];
      store_data  <= write_data;
    end
  end

  assign write_enable = store_valid;

  // storage, clocked only on writes
  always_ff @(posedge storage_clk) begin
    if (store_valid) begin
      storage[store_index] <= store_data;
    end
  end

  // read pointer into the fabric domain
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : read_pointer_sync
    sync_bit pointer_bit (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  assign empty            = read_gray == write_gray_synced;
  assign read_valid       = read_held & read_rst_n;
  assign load             = ~empty & (~read_held | read_ready);
  assign read_binary_next = read_binary + {4'd0, load};
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_held   <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      if (load) begin
        read_held <= 1'b1;
      end else if (read_ready) begin
        read_held <= 1'b0;
      end
    end
  end

  // An entry is read only after its write pointer has passed the synchronizer,
  // so the storage word is stable when the core clock samples it.
  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= storage[read_binary[3:0]];
    end
  end

  // write pointer into the core domain
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : write_pointer_sync
    sync_bit pointer_bit (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

endmodule

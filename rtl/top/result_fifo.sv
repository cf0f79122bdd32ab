// ----------------------------------------------------------------------------
// result_fifo.sv  Asynchronous result FIFO, core to fabric
// ----------------------------------------------------------------------------
module result_fifo #(
  parameter int WIDTH = 64
) (
  // core side
  input  logic             write_clk,
  input  logic             storage_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_enable,

  // fabric side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             port_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] storage [DEPTH];

  logic       write_open;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] write_gray_next;
  logic [4:0] read_gray_synced;
  logic       full_next;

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
  // The port closes in the cycle that the reset reaches this side, so no
  // transfer is taken while the pointer is held.
  assign write_ready       = write_open & write_rst_n;
  assign write_enable      = write_valid & write_ready;
  assign write_binary_next = write_binary + {4'd0, write_enable};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  assign full_next         = write_gray_next == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_open   <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_open   <= ~full_next;
    end
  end

  // storage, clocked only on writes
  always_ff @(posedge storage_clk) begin
    if (write_enable) begin
      storage[write_binary[3:0]] <= write_data;
    end
  end

  // read pointer into the core domain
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
  // The port closes on port_rst_n, which falls a cycle ahead of read_rst_n
  // and stays low while it is.
  assign empty            = read_gray == write_gray_synced;
  assign read_valid       = read_held & port_rst_n;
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
  // so the storage word is stable when the fabric clock samples it.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (load) begin
      read_data <= storage[read_binary[3:0]];
    end
  end

  // write pointer into the fabric domain
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : write_pointer_sync
    sync_bit pointer_bit (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

endmodule

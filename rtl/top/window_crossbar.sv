// ----------------------------------------------------------------------------
// window_crossbar.sv  Fill read ports to the eight window banks
// ----------------------------------------------------------------------------

module window_crossbar (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic [7:0]       read_valid,
  input  logic [7:0][2:0]  read_bank,
  input  logic [7:0][9:0]  read_addr,
  output logic [7:0]       read_grant,

  output logic [7:0]       bank_read,
  output logic [7:0][9:0]  bank_addr,
  input  logic [7:0][63:0] bank_data,

  output logic [7:0]       response_valid,
  output logic [7:0][63:0] response_data
);

  // --------------------------------------------------------------------------
  // Arbitration, round robin per bank
  // --------------------------------------------------------------------------

  logic [7:0][2:0] priority_first;
  logic [7:0]      bank_taken;
  logic [7:0][2:0] bank_winner;

  always_comb begin
    read_grant  = '0;
    bank_taken  = '0;
    bank_winner = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int step = 0; step < 8; step++) begin
        logic [2:0] requester;
        requester = priority_first[bank] + 3'(step);
        if (!bank_taken[bank] && read_valid[requester] && read_bank[requester] == 3'(bank)) begin
          bank_taken[bank]      = 1'b1;
          bank_winner[bank]     = requester;
          read_grant[requester] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      priority_first <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_taken[bank]) begin
          priority_first[bank] <= bank_winner[bank] + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request spine stage
  // --------------------------------------------------------------------------

  logic [7:0][2:0] request_owner;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_addr[bank]     <= read_addr[bank_winner[bank]];
      request_owner[bank] <= bank_winner[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Owner delay matching the lane's three cycles
  // --------------------------------------------------------------------------

  logic [2:0][7:0]      owner_valid;
  logic [2:0][7:0][2:0] owner_delay;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      owner_valid <= '0;
    end else begin
      owner_valid[0] <= bank_read;
      owner_valid[1] <= owner_valid[0];
      owner_valid[2] <= owner_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    owner_delay[0] <= request_owner;
    owner_delay[1] <= owner_delay[0];
    owner_delay[2] <= owner_delay[1];
  end

  // --------------------------------------------------------------------------
  // Response spine stage
  // --------------------------------------------------------------------------

  logic [7:0]       bank_return_valid;
  logic [7:0][2:0]  bank_return_owner;
  logic [7:0][63:0] bank_return_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_return_valid <= '0;
    end else begin
      bank_return_valid <= owner_valid[2];
    end
  end

  always_ff @(posedge core_clk) begin
    bank_return_owner <= owner_delay[2];
    bank_return_data  <= bank_data;
  end

  // --------------------------------------------------------------------------
  // Crossbar select and output spine stage
  // --------------------------------------------------------------------------

  logic [7:0]       select_valid;
  logic [7:0][63:0] select_data;
  logic [7:0]       select_valid_next;
  logic [7:0][2:0]  select_bank;

  always_comb begin
    select_valid_next = '0;
    select_bank       = '0;
    for (int destination = 0; destination < 8; destination++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_return_valid[bank] && bank_return_owner[bank] == 3'(destination)) begin
          select_valid_next[destination] = 1'b1;
          select_bank[destination]       = 3'(bank);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid   <= '0;
      response_valid <= '0;
    end else begin
      select_valid   <= select_valid_next;
      response_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int destination = 0; destination < 8; destination++) begin
      select_data[destination] <= bank_return_data[select_bank[destination]];
    end
    response_data <= select_data;
  end

endmodule

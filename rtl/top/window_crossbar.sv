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

  // Cycles from the grant to the bank data registered at the spine
  localparam int RETURN_STAGES = 5;

  // --------------------------------------------------------------------------
  // Arbitration, rotating priority per bank
  // --------------------------------------------------------------------------

  logic [2:0]      turn;
  logic [7:0]      bank_taken;
  logic [7:0][2:0] bank_winner;

  always_comb begin
    read_grant  = '0;
    bank_taken  = '0;
    bank_winner = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int step = 7; step >= 0; step--) begin
        logic [2:0] requester;
        requester = turn + 3'(step);
        if (read_valid[requester] && read_bank[requester] == 3'(bank)) begin
          bank_taken[bank]  = 1'b1;
          bank_winner[bank] = requester;
        end
      end
    end
    for (int requester = 0; requester < 8; requester++) begin
      read_grant[requester] = read_valid[requester] &&
                              bank_winner[read_bank[requester]] == 3'(requester);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request spine stage
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_addr[bank] <= read_addr[bank_winner[bank]];
    end
  end

  // --------------------------------------------------------------------------
  // Source bank of each port, delayed to the returning data
  // --------------------------------------------------------------------------

  logic [RETURN_STAGES-1:0][7:0]      route_valid;
  logic [RETURN_STAGES-1:0][7:0][2:0] route_bank;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      route_valid <= '0;
    end else begin
      route_valid[0] <= read_grant;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        route_valid[stage] <= route_valid[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    route_bank[0] <= read_bank;
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      route_bank[stage] <= route_bank[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Return spine stage
  // --------------------------------------------------------------------------

  logic [7:0][63:0] bank_return_data;

  always_ff @(posedge core_clk) begin
    bank_return_data <= bank_data;
  end

  // --------------------------------------------------------------------------
  // Crossbar select and output spine stage
  // --------------------------------------------------------------------------

  logic [7:0]       select_valid;
  logic [7:0][63:0] select_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid   <= '0;
      response_valid <= '0;
    end else begin
      select_valid   <= route_valid[RETURN_STAGES-1];
      response_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 8; port++) begin
      if (route_valid[RETURN_STAGES-1][port]) begin
        select_data[port] <= bank_return_data[route_bank[RETURN_STAGES-1][port]];
      end
      if (select_valid[port]) begin
        response_data[port] <= select_data[port];
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// fakeram_256x64.sv  Simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] storage [256];

  // A write returns the old word, and the output holds while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= storage[addr_in];
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end
    end
  end

endmodule

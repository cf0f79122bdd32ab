// ----------------------------------------------------------------------------
// fakeram7_256x32.sv  Simulation model of the 256x32 SRAM macro
// ----------------------------------------------------------------------------
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] storage [256];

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

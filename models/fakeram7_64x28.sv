// ----------------------------------------------------------------------------
// fakeram7_64x28.sv  Simulation model of the 64x28 SRAM macro
// ----------------------------------------------------------------------------
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] storage [64];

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

// ----------------------------------------------------------------------------
// sync_bit.sv  Three-stage single-bit synchronizer
// ----------------------------------------------------------------------------
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [2:0] stages;

  // Reset synchronizers tie rst_n high, so the raw reset itself is the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stages <= {3{RESET_VALUE}};
    end else begin
      stages <= {stages[1:0], data_in};
    end
  end

  assign data_out = stages[2];

endmodule

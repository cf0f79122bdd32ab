// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Simulation model of the clock gate cell
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Enable latch, transparent while the clock is low. It is written as an
  // event process with a nonblocking update because Verilator runs an
  // always_latch as combinational logic, so a flop sampling on the same edge
  // would see the new value.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

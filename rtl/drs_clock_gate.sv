// ============================================================================
// drs_clock_gate.sv
// Integrated clock gate from the standard-cell library
// ============================================================================

// The library cell is instantiated rather than an always_latch, because a
// simulator can give a behavioural latch its new value on the opening edge.
module drs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

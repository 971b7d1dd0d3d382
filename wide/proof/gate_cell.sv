// ============================================================================
// gate_cell.sv
// Behavioural clock-gate cell for the formal proofs
// ============================================================================

// Latch on the low clock phase, then AND with the clock, as the library's
// latch_posedge_precontrol gate does
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK)
      open_gate = ENA || SE;
  end

  assign GCLK = CLK && open_gate;

endmodule

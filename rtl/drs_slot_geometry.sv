// ============================================================================
// drs_slot_geometry.sv
// Bank and rows of a packet number in its segment
// ============================================================================

module drs_slot_geometry (
  input  logic [10:0] pn,
  input  logic [7:0]  base,
  input  logic [3:0]  size_code,
  output logic [2:0]  start_bank,
  output logic [7:0]  row,
  output logic [7:0]  next_row
);

  logic [10:0] size_mask;
  logic [10:0] offset;
  logic [10:0] slot;
  logic [7:0]  row_mask;
  logic [7:0]  row_plus;

  // The base is aligned to the segment size, so the slot is an OR.
  assign size_mask  = (11'd8 << size_code) - 11'd1;
  assign offset     = pn & size_mask;
  assign slot       = {base, 3'b000} | offset;
  assign start_bank = slot[2:0];
  assign row        = slot[10:3];

  // Row of the banks below the start bank, wrapping inside the segment
  assign row_mask = size_mask[10:3];
  assign row_plus = row + 8'd1;
  assign next_row = (row & ~row_mask) | (row_plus & row_mask);

endmodule

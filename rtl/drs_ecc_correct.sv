// ============================================================================
// drs_ecc_correct.sv
// SEC-DED (128,120) single-bit correction of a row
// ============================================================================

// The check bits of the row arrive only through the syndrome and parity.
module drs_ecc_correct (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   syndrome,
  input  logic         parity,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  // --------------------------------------------------------------------------
  // Hamming position of each data bit
  // --------------------------------------------------------------------------

  function automatic logic [6:0] data_position(input int data_index);
    logic [6:0] found;
    int         index;
    found = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_index) begin
          found = 7'(position);
        end
        index = index + 1;
      end
    end
    return found;
  endfunction

  // --------------------------------------------------------------------------
  // One-hot flip per data bit
  // --------------------------------------------------------------------------

  // Each data bit compares the syndrome with its own constant position, so
  // the depth is one 8-input AND and one XOR. A single error at a check bit
  // (syndrome zero or a power of two) matches no data bit.
  logic [119:0] flip;

  for (genvar bit_index = 0; bit_index < 120; bit_index++) begin : g_flip
    localparam logic [6:0] POSITION = data_position(bit_index);
    assign flip[bit_index] = parity & (syndrome == POSITION);
  end

  assign data          = row[119:0] ^ flip;
  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != 7'd0);

endmodule

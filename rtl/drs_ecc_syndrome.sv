// ============================================================================
// drs_ecc_syndrome.sv
// SEC-DED (128,120) syndrome and overall parity
// ============================================================================

module drs_ecc_syndrome (
  input  logic [127:0] row,
  output logic [6:0]   syndrome,
  output logic         parity
);

  // --------------------------------------------------------------------------
  // Check masks
  // --------------------------------------------------------------------------

  function automatic logic [119:0] check_mask(input int check);
    logic [119:0] mask;
    int           index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ((position >> check) & 1) == 1;
        index = index + 1;
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Syndrome against the received checks
  // --------------------------------------------------------------------------

  logic [119:0] data;
  logic [6:0]   received;

  assign data     = row[119:0];
  assign received = ~row[126:120];

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_syndrome
    localparam logic [119:0] MASK = check_mask(bit_index);
    assign syndrome[bit_index] = ^(data & MASK) ^ received[bit_index];
  end

  // The eight inverted check bits cancel in pairs, so the parity over data
  // and received checks equals the parity of the stored row.
  assign parity = ^row;

endmodule

// ============================================================================
// drs_ecc_encode.sv
// SEC-DED (128,120) encoder of a record row
// ============================================================================

module drs_ecc_encode (
  input  logic [119:0] data,
  output logic [127:0] row
);

  // --------------------------------------------------------------------------
  // Check masks
  // --------------------------------------------------------------------------

  // Data bit i sits at the (i+1)-th Hamming position of 3 and above that is
  // not a power of two. Check bit 7 covers the data and checks 0 to 6, which
  // reduces to the data bits whose position has an even number of ones.
  function automatic logic [119:0] check_mask(input int check);
    logic [119:0] mask;
    int           index;
    int           ones;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        ones = 0;
        for (int place = 0; place < 7; place++) begin
          ones = ones + ((position >> place) & 1);
        end
        if (check < 7) begin
          mask[index] = ((position >> check) & 1) == 1;
        end else begin
          mask[index] = (ones % 2) == 0;
        end
        index = index + 1;
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Check bits, stored inverted
  // --------------------------------------------------------------------------

  logic [7:0] check;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_check
    localparam logic [119:0] MASK = check_mask(bit_index);
    assign check[bit_index] = ^(data & MASK);
  end

  assign row = {~check, data};

endmodule

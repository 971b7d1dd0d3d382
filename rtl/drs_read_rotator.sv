// ============================================================================
// drs_read_rotator.sv
// Rotation of the bank outputs into range order
// ============================================================================

module drs_read_rotator #(
  parameter int LANES = 8
) (
  input  logic [2:0]           start_bank,
  input  logic [3:0]           lane_count,
  input  logic [8*122-1:0]     bank_word,
  output logic [LANES*122-1:0] lane_word,
  output logic [LANES-1:0]     lane_valid
);

  localparam int WIDTH = 122;

  // --------------------------------------------------------------------------
  // Logarithmic rotation by the start bank
  // --------------------------------------------------------------------------

  // Level k rotates the eight banks down by 2^k places when bit k of the
  // start bank is set, so lane j ends on bank (start_bank + j) mod 8.
  logic [8*WIDTH-1:0] level_word [4];

  assign level_word[0] = bank_word;

  for (genvar level = 0; level < 3; level++) begin : g_level
    localparam int SHIFT = (1 << level) * WIDTH;
    assign level_word[level+1] = start_bank[level]
                               ? {level_word[level][SHIFT-1:0], level_word[level][8*WIDTH-1:SHIFT]}
                               : level_word[level];
  end

  // --------------------------------------------------------------------------
  // Lane mask
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_valid[lane]               = lane_count > 4'(lane);
    assign lane_word[lane*WIDTH +: WIDTH] = level_word[3][lane*WIDTH +: WIDTH] & {WIDTH{lane_valid[lane]}};
  end

endmodule

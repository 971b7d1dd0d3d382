// ============================================================================
// drs_pkg.sv
// Slot kinds and field positions of the sampler
// ============================================================================

package drs_pkg;

  // --------------------------------------------------------------------------
  // Slot kinds
  // --------------------------------------------------------------------------

  localparam logic [2:0] KIND_RANGE  = 3'd0;
  localparam logic [2:0] KIND_SEND   = 3'd1;
  localparam logic [2:0] KIND_LOSS   = 3'd2;
  localparam logic [2:0] KIND_OPEN   = 3'd3;
  localparam logic [2:0] KIND_MOVE   = 3'd4;
  localparam logic [2:0] KIND_CLOSE  = 3'd5;
  localparam logic [2:0] KIND_INJECT = 3'd6;
  localparam logic [2:0] KIND_DROP   = 3'd7;

  // --------------------------------------------------------------------------
  // Slot information word from S2 on
  // --------------------------------------------------------------------------

  // The layout depends on the kind. A range carries the dropped count ahead
  // of it, a send event its record fields and slot, a loss report the count
  // of lost packets, an inject item its two bit positions and flips.
  localparam int INFO_W = 32;

  localparam int INFO_DROPPED    = 0;
  localparam int INFO_SIZE       = 0;
  localparam int INFO_APP        = 14;
  localparam int INFO_RESTART    = 15;
  localparam int INFO_BANK       = 16;
  localparam int INFO_ROW        = 19;
  localparam int INFO_TAG        = 27;
  localparam int INFO_LOST       = 0;
  localparam int INFO_POSITION_A = 0;
  localparam int INFO_POSITION_B = 7;
  localparam int INFO_FLIP_A     = 14;
  localparam int INFO_FLIP_B     = 15;

  // --------------------------------------------------------------------------
  // Record data word
  // --------------------------------------------------------------------------

  localparam int REC_SEND_TIME      = 0;
  localparam int REC_SIZE           = 20;
  localparam int REC_DELIVERED      = 34;
  localparam int REC_DELIVERED_TIME = 60;
  localparam int REC_FIRST_SENT     = 80;
  localparam int REC_LOST           = 100;
  localparam int REC_APP            = 113;
  localparam int REC_TAG            = 114;
  localparam int REC_TAG_VALID      = 119;

  // The scrub record is all-zero data with its inverted check bits.
  localparam logic [127:0] SCRUB_ROW = {8'hff, 120'd0};

  // --------------------------------------------------------------------------
  // Connection state word
  // --------------------------------------------------------------------------

  localparam int CS_DELIVERED      = 0;
  localparam int CS_DELIVERED_TIME = 26;
  localparam int CS_FIRST_SENT     = 46;
  localparam int CS_LOST           = 66;
  localparam int CS_NEXT_ROUND     = 79;
  localparam int CS_ROUND_LOST     = 105;
  localparam int CS_LOSS_IN_ROUND  = 118;
  localparam int CS_OPEN           = 119;
  localparam int CS_ROUND_COUNT    = 120;

  // --------------------------------------------------------------------------
  // Sample word
  // --------------------------------------------------------------------------

  localparam int SMP_CONN          = 0;
  localparam int SMP_SEQUENCE      = 8;
  localparam int SMP_VALID         = 16;
  localparam int SMP_APP           = 17;
  localparam int SMP_ROUND_START   = 18;
  localparam int SMP_LOSS_ROUND    = 19;
  localparam int SMP_DELIVERED     = 20;
  localparam int SMP_INTERVAL      = 46;
  localparam int SMP_ACK_ELAPSED   = 66;
  localparam int SMP_LOST          = 86;
  localparam int SMP_ROUND_LOST    = 99;
  localparam int SMP_ROUND_COUNT   = 112;
  localparam int SMP_RETIRED       = 120;
  localparam int SMP_MISMATCHED    = 132;
  localparam int SMP_CORRECTED     = 144;
  localparam int SMP_UNCORRECTABLE = 148;
  localparam int SMP_DROPPED       = 152;

endpackage

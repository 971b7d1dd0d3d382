// ============================================================================
// drs_read_lanes.sv
// Correction, rotation and classification of walk lanes
// ============================================================================

module drs_read_lanes
  import drs_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 s2_valid,
  input  logic [2:0]           s2_kind,
  input  logic [7:0]           s2_conn,
  input  logic [19:0]          s2_time,
  input  logic                 s2_segment_valid,
  input  logic                 s2_first,
  input  logic                 s2_last,
  input  logic [2:0]           s2_start_bank,
  input  logic [3:0]           s2_lane_count,
  input  logic [4:0]           s2_tag,
  input  logic [3:0]           s2_wrap_lane,
  input  logic [INFO_W-1:0]    s2_info,

  input  logic [8*128-1:0]     bank_row,
  input  logic [8*7-1:0]       bank_syndrome,
  input  logic [7:0]           bank_parity,

  output logic                 s4_valid,
  output logic [2:0]           s4_kind,
  output logic [7:0]           s4_conn,
  output logic [19:0]          s4_time,
  output logic                 s4_segment_valid,
  output logic                 s4_first,
  output logic                 s4_last,
  output logic [INFO_W-1:0]    s4_info,
  output logic                 s4_walk,
  output logic [LANES-1:0]     s4_retired,
  output logic [LANES-1:0]     s4_mismatched,
  output logic [LANES-1:0]     s4_corrected,
  output logic [LANES-1:0]     s4_uncorrectable,
  output logic [LANES*114-1:0] s4_record
);

  // ==========================================================================
  // S3 slot registers
  // ==========================================================================

  logic              s3_valid;
  logic [2:0]        s3_kind;
  logic [7:0]        s3_conn;
  logic [19:0]       s3_time;
  logic              s3_segment_valid;
  logic              s3_first;
  logic              s3_last;
  logic [2:0]        s3_start_bank;
  logic [3:0]        s3_lane_count;
  logic [4:0]        s3_tag;
  logic [3:0]        s3_wrap_lane;
  logic [INFO_W-1:0] s3_info;
  logic              s3_walk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_kind          <= s2_kind;
      s3_conn          <= s2_conn;
      s3_time          <= s2_time;
      s3_segment_valid <= s2_segment_valid;
      s3_first         <= s2_first;
      s3_last          <= s2_last;
      s3_start_bank    <= s2_start_bank;
      s3_lane_count    <= s2_lane_count;
      s3_tag           <= s2_tag;
      s3_wrap_lane     <= s2_wrap_lane;
      s3_info          <= s2_info;
    end
  end

  assign s3_walk = s3_valid && (s3_kind == KIND_RANGE) && s3_segment_valid;

  // ==========================================================================
  // S4: correction and rotation into range order
  // ==========================================================================

  logic [8*122-1:0]     bank_word;
  logic [LANES*122-1:0] lane_word;
  logic [LANES-1:0]     lane_valid;

  for (genvar b = 0; b < 8; b++) begin : gen_correct
    logic [119:0] data;
    logic         corrected;
    logic         uncorrectable;

    drs_ecc_correct u_correct (
      .row           (bank_row[b*128 +: 128]),
      .syndrome      (bank_syndrome[b*7 +: 7]),
      .parity        (bank_parity[b]),
      .data          (data),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    assign bank_word[b*122 +: 122] = {uncorrectable, corrected, data};
  end

  drs_read_rotator #(
    .LANES (LANES)
  ) u_rotator (
    .start_bank (s3_start_bank),
    .lane_count (s3_lane_count),
    .bank_word  (bank_word),
    .lane_word  (lane_word),
    .lane_valid (lane_valid)
  );

  // --------------------------------------------------------------------------
  // Lane classes
  // --------------------------------------------------------------------------

  // Lanes at or past the wrap lane belong to the next pass of the segment,
  // so their tag is one higher.
  logic [4:0]       next_tag;
  logic [LANES-1:0] retired;
  logic [LANES-1:0] mismatched;
  logic [LANES-1:0] corrected;
  logic [LANES-1:0] uncorrectable;

  assign next_tag = s3_tag + 5'd1;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic [121:0] word;
    logic [4:0]   expected_tag;
    logic         tag_match;

    assign word             = lane_word[j*122 +: 122];
    assign expected_tag     = (4'(j) >= s3_wrap_lane) ? next_tag : s3_tag;
    assign tag_match        = word[REC_TAG_VALID] && (word[REC_TAG +: 5] == expected_tag);
    assign uncorrectable[j] = lane_valid[j] && word[121];
    assign corrected[j]     = lane_valid[j] && word[120];
    assign mismatched[j]    = lane_valid[j] && !word[121] && !tag_match;
    assign retired[j]       = lane_valid[j] && !word[121] && tag_match;
  end

  // --------------------------------------------------------------------------
  // S4 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_walk  <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_walk  <= s3_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_kind          <= s3_kind;
      s4_conn          <= s3_conn;
      s4_time          <= s3_time;
      s4_segment_valid <= s3_segment_valid;
      s4_first         <= s3_first;
      s4_last          <= s3_last;
      s4_info          <= s3_info;
    end
  end

  // Lane registers load on walk cycles alone.
  logic lane_clk;

  drs_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (s3_walk),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    s4_retired       <= retired;
    s4_mismatched    <= mismatched;
    s4_corrected     <= corrected;
    s4_uncorrectable <= uncorrectable;
  end

  for (genvar j = 0; j < LANES; j++) begin : gen_record
    logic [113:0] record;

    always_ff @(posedge lane_clk) begin
      record <= lane_word[j*122 +: 114];
    end

    assign s4_record[j*114 +: 114] = record;
  end

endmodule

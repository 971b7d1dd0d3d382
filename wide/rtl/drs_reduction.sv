// ============================================================================
// drs_reduction.sv
// Two-stage lane reduction with range totals
// ============================================================================

module drs_reduction #(
  parameter int LANES    = 8,
  parameter int SIDEBAND = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [LANES-1:0]     lane_retired,
  input  logic [LANES-1:0]     lane_mismatched,
  input  logic [LANES-1:0]     lane_corrected,
  input  logic [LANES-1:0]     lane_uncorrectable,
  input  logic [LANES*114-1:0] lane_record,
  input  logic [SIDEBAND-1:0]  in_sideband,
  output logic                 out_valid,
  output logic [25:0]          out_bytes,
  output logic [11:0]          out_retired,
  output logic [11:0]          out_mismatched,
  output logic [3:0]           out_corrected,
  output logic [3:0]           out_uncorrectable,
  output logic [3:0]           next_uncorrectable,
  output logic                 out_any,
  output logic [113:0]         out_newest,
  output logic [SIDEBAND-1:0]  out_sideband
);

  localparam int RECORD = 114;
  localparam int PAIRS  = (LANES + 1) / 2;
  localparam int PADDED = 2 * PAIRS;

  // --------------------------------------------------------------------------
  // Lanes padded to whole pairs
  // --------------------------------------------------------------------------

  logic [PADDED-1:0]        retired;
  logic [PADDED-1:0]        mismatched;
  logic [PADDED-1:0]        corrected;
  logic [PADDED-1:0]        uncorrectable;
  logic [PADDED*RECORD-1:0] record;

  assign retired       = PADDED'(lane_retired);
  assign mismatched    = PADDED'(lane_mismatched);
  assign corrected     = PADDED'(lane_corrected);
  assign uncorrectable = PADDED'(lane_uncorrectable);
  assign record        = (PADDED*RECORD)'(lane_record);

  // --------------------------------------------------------------------------
  // S5: lanes to pairs
  // --------------------------------------------------------------------------

  logic                pair_valid;
  logic                pair_first;
  logic [SIDEBAND-1:0] pair_sideband;
  logic [14:0]         pair_bytes         [PAIRS];
  logic [1:0]          pair_retired       [PAIRS];
  logic [1:0]          pair_mismatched    [PAIRS];
  logic [1:0]          pair_corrected     [PAIRS];
  logic [1:0]          pair_uncorrectable [PAIRS];
  logic [PAIRS-1:0]    pair_any;
  logic [RECORD-1:0]   pair_newest        [PAIRS];

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  // The pair registers load only on walk cycles. Every later use of them
  // is qualified by pair_valid.
  logic pair_clk;

  drs_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first    <= in_first;
    pair_sideband <= in_sideband;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int LOW  = 2 * pair;
    localparam int HIGH = 2 * pair + 1;

    logic [13:0] low_size;
    logic [13:0] high_size;

    assign low_size  = retired[LOW]  ? record[LOW*RECORD+20 +: 14]  : 14'd0;
    assign high_size = retired[HIGH] ? record[HIGH*RECORD+20 +: 14] : 14'd0;

    always_ff @(posedge pair_clk) begin
      pair_bytes[pair]         <= {1'b0, low_size} + {1'b0, high_size};
      pair_retired[pair]       <= {1'b0, retired[LOW]} + {1'b0, retired[HIGH]};
      pair_mismatched[pair]    <= {1'b0, mismatched[LOW]} + {1'b0, mismatched[HIGH]};
      pair_corrected[pair]     <= {1'b0, corrected[LOW]} + {1'b0, corrected[HIGH]};
      pair_uncorrectable[pair] <= {1'b0, uncorrectable[LOW]} + {1'b0, uncorrectable[HIGH]};
      pair_any[pair]           <= retired[LOW] || retired[HIGH];
      pair_newest[pair]        <= retired[HIGH] ? record[HIGH*RECORD +: RECORD] : record[LOW*RECORD +: RECORD];
    end
  end

  // --------------------------------------------------------------------------
  // Pairs padded to four slots
  // --------------------------------------------------------------------------

  logic [14:0]       slot_bytes         [4];
  logic [1:0]        slot_retired       [4];
  logic [1:0]        slot_mismatched    [4];
  logic [1:0]        slot_corrected     [4];
  logic [1:0]        slot_uncorrectable [4];
  logic [3:0]        slot_any;
  logic [RECORD-1:0] slot_newest        [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    if (slot < PAIRS) begin : g_used
      assign slot_bytes[slot]         = pair_bytes[slot];
      assign slot_retired[slot]       = pair_retired[slot];
      assign slot_mismatched[slot]    = pair_mismatched[slot];
      assign slot_corrected[slot]     = pair_corrected[slot];
      assign slot_uncorrectable[slot] = pair_uncorrectable[slot];
      assign slot_any[slot]           = pair_any[slot];
      assign slot_newest[slot]        = pair_newest[slot];
    end else begin : g_empty
      assign slot_bytes[slot]         = '0;
      assign slot_retired[slot]       = '0;
      assign slot_mismatched[slot]    = '0;
      assign slot_corrected[slot]     = '0;
      assign slot_uncorrectable[slot] = '0;
      assign slot_any[slot]           = 1'b0;
      assign slot_newest[slot]        = '0;
    end
  end

  // --------------------------------------------------------------------------
  // S6 tree: four slots to one
  // --------------------------------------------------------------------------

  logic [15:0]       bytes_low;
  logic [15:0]       bytes_high;
  logic [16:0]       cycle_bytes;
  logic [2:0]        retired_low;
  logic [2:0]        retired_high;
  logic [3:0]        cycle_retired;
  logic [2:0]        mismatched_low;
  logic [2:0]        mismatched_high;
  logic [3:0]        cycle_mismatched;
  logic [2:0]        corrected_low;
  logic [2:0]        corrected_high;
  logic [3:0]        cycle_corrected;
  logic [2:0]        uncorrectable_low;
  logic [2:0]        uncorrectable_high;
  logic [3:0]        cycle_uncorrectable;
  logic              cycle_any;
  logic [RECORD-1:0] newest_low;
  logic [RECORD-1:0] newest_high;
  logic [RECORD-1:0] cycle_newest;

  assign bytes_low           = {1'b0, slot_bytes[0]} + {1'b0, slot_bytes[1]};
  assign bytes_high          = {1'b0, slot_bytes[2]} + {1'b0, slot_bytes[3]};
  assign cycle_bytes         = {1'b0, bytes_low} + {1'b0, bytes_high};

  assign retired_low         = {1'b0, slot_retired[0]} + {1'b0, slot_retired[1]};
  assign retired_high        = {1'b0, slot_retired[2]} + {1'b0, slot_retired[3]};
  assign cycle_retired       = {1'b0, retired_low} + {1'b0, retired_high};

  assign mismatched_low      = {1'b0, slot_mismatched[0]} + {1'b0, slot_mismatched[1]};
  assign mismatched_high     = {1'b0, slot_mismatched[2]} + {1'b0, slot_mismatched[3]};
  assign cycle_mismatched    = {1'b0, mismatched_low} + {1'b0, mismatched_high};

  assign corrected_low       = {1'b0, slot_corrected[0]} + {1'b0, slot_corrected[1]};
  assign corrected_high      = {1'b0, slot_corrected[2]} + {1'b0, slot_corrected[3]};
  assign cycle_corrected     = {1'b0, corrected_low} + {1'b0, corrected_high};

  assign uncorrectable_low   = {1'b0, slot_uncorrectable[0]} + {1'b0, slot_uncorrectable[1]};
  assign uncorrectable_high  = {1'b0, slot_uncorrectable[2]} + {1'b0, slot_uncorrectable[3]};
  assign cycle_uncorrectable = {1'b0, uncorrectable_low} + {1'b0, uncorrectable_high};

  assign cycle_any           = |slot_any;
  assign newest_low          = slot_any[1] ? slot_newest[1] : slot_newest[0];
  assign newest_high         = slot_any[3] ? slot_newest[3] : slot_newest[2];
  assign cycle_newest        = (slot_any[3] || slot_any[2]) ? newest_high : newest_low;

  // --------------------------------------------------------------------------
  // S6 range total
  // --------------------------------------------------------------------------

  // The first cycle of a range starts from zero. Later cycles add to the
  // total, which holds through cycles without in_valid.
  logic [25:0] carry_bytes;
  logic [11:0] carry_retired;
  logic [11:0] carry_mismatched;
  logic [3:0]  carry_corrected;
  logic [3:0]  carry_uncorrectable;
  logic        carry_any;
  logic [4:0]  corrected_sum;
  logic [4:0]  uncorrectable_sum;

  assign carry_bytes         = pair_first ? 26'd0 : out_bytes;
  assign carry_retired       = pair_first ? 12'd0 : out_retired;
  assign carry_mismatched    = pair_first ? 12'd0 : out_mismatched;
  assign carry_corrected     = pair_first ? 4'd0  : out_corrected;
  assign carry_uncorrectable = pair_first ? 4'd0  : out_uncorrectable;
  assign carry_any           = !pair_first && out_any;

  assign corrected_sum       = {1'b0, carry_corrected} + {1'b0, cycle_corrected};
  assign uncorrectable_sum   = {1'b0, carry_uncorrectable} + {1'b0, cycle_uncorrectable};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pair_valid;
    end
  end

  logic total_clk;
  logic newest_clk;

  drs_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  drs_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (pair_valid && cycle_any),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  // The count that the output register holds after the next edge, for a
  // register ahead of the sample arithmetic
  assign next_uncorrectable = !pair_valid         ? out_uncorrectable
                            : uncorrectable_sum[4] ? 4'd15 : uncorrectable_sum[3:0];

  always_ff @(posedge total_clk) begin
    if (pair_valid) begin
      out_bytes         <= carry_bytes + 26'(cycle_bytes);
      out_retired       <= carry_retired + 12'(cycle_retired);
      out_mismatched    <= carry_mismatched + 12'(cycle_mismatched);
      out_corrected     <= corrected_sum[4] ? 4'd15 : corrected_sum[3:0];
      out_uncorrectable <= next_uncorrectable;
      out_any           <= carry_any || cycle_any;
    end
  end

  always_ff @(posedge newest_clk) begin
    if (pair_valid && cycle_any) begin
      out_newest <= cycle_newest;
    end
  end

  always_ff @(posedge clk) begin
    out_sideband <= pair_sideband;
  end

endmodule

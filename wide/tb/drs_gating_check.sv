// ============================================================================
// drs_gating_check.sv
// Clock-gating assertions bound into the derivative
// ============================================================================

// ============================================================================
// Counters shared by the checkers
// ============================================================================

package drs_gating_check_pkg;

  localparam int BANK_MACRO   = 0;
  localparam int STATE_MACRO  = 1;
  localparam int BANK_READ    = 2;
  localparam int LANE         = 3;
  localparam int PAIR         = 4;
  localparam int TOTAL        = 5;
  localparam int NEWEST       = 6;
  localparam int STAGE7       = 7;
  localparam int STAGE8       = 8;
  localparam int LOCATION     = 9;
  localparam int SEGMENT      = 10;
  localparam int PENDING      = 11;
  localparam int PENDING_HEAD = 12;
  localparam int QUEUE        = 13;
  localparam int QUEUE_NEXT   = 14;
  localparam int RESET_CLEAR  = 15;
  localparam int GROUPS       = 16;

  // Only the first few failures of an instance are printed.
  localparam int REPORT_LIMIT = 4;

  int unsigned instances [GROUPS];
  int unsigned cycles    [GROUPS];
  int unsigned edges     [GROUPS];
  int unsigned held      [GROUPS];
  int unsigned failures  [GROUPS];

  function automatic string group_label(int group);
    case (group)
      BANK_MACRO:   return "bank macro";
      STATE_MACRO:  return "state macro";
      BANK_READ:    return "bank read gate";
      LANE:         return "lane gate";
      PAIR:         return "pair gate";
      TOTAL:        return "total gate";
      NEWEST:       return "newest gate";
      STAGE7:       return "S7 gate";
      STAGE8:       return "S8 gate";
      LOCATION:     return "location gate";
      SEGMENT:      return "segment gate";
      PENDING:      return "pending entry gate";
      PENDING_HEAD: return "pending head gate";
      QUEUE:        return "queue entry gate";
      QUEUE_NEXT:   return "queue next gate";
      default:      return "reset clear";
    endcase
  endfunction

  function automatic string instance_name(string prefix, int index, string suffix);
    if (index < 0)
      return {prefix, suffix};
    return {prefix, $sformatf("[%0d]", index), suffix};
  endfunction

endpackage

// ============================================================================
// Checked cycles
// ============================================================================

// An edge is checked when rst_n was high and reset and scan_en were low at it
// and at the two edges before. The first edges after a reset are left out.
module drs_gating_window (
  input  logic clk,
  input  logic rst_n,
  input  logic reset,
  input  logic scan_en,
  output logic active
);

  bit [1:0] settle = 2'd3;
  logic     quiet;

  assign quiet  = rst_n !== 1'b1 || reset !== 1'b0 || scan_en !== 1'b0;
  assign active = !quiet && settle == 2'd0;

  always @(posedge clk)
    settle <= quiet ? 2'd2 : (settle == 2'd0 ? 2'd0 : settle - 2'd1);

endmodule

// ============================================================================
// Macro clock pin
// ============================================================================

// Edges of the pin are counted between rising edges of clk and judged at the
// falling edge, because the gated edge arrives a delta after the clk edge.
module drs_gating_macro #(
  parameter int    GROUP       = 0,
  parameter string PREFIX      = "",
  parameter int    INDEX       = -1,
  parameter string SUFFIX      = "",
  parameter bit    EVERY_CYCLE = 0
) (
  input logic clk,
  input logic active,
  input logic macro_clk,
  input logic ce_in
);

  import drs_gating_check_pkg::*;

  string       kind;
  string       name;
  bit          edge_due;
  logic        enable_at_edge;
  int unsigned edge_count;
  int unsigned expected_count;
  int unsigned misses;

  function automatic string fault_text(int unsigned count, logic enable);
    if (count > 1)
      return $sformatf("has %0d clock edges in one cycle", count);
    if (EVERY_CYCLE)
      return "has no clock edge in a cycle";
    if (count == 0)
      return $sformatf("has no clock edge in a cycle with ce_in %b", enable);
    return $sformatf("has a clock edge in a cycle with ce_in %b", enable);
  endfunction

  initial begin
    kind = group_label(GROUP);
    name = instance_name(PREFIX, INDEX, SUFFIX);
    instances[GROUP]++;
  end

  always @(posedge clk) begin
    edge_due       = active;
    enable_at_edge = ce_in;
  end

  always @(posedge macro_clk)
    edge_count++;

  always @(negedge clk) begin
    if (edge_due) begin
      expected_count = (EVERY_CYCLE || enable_at_edge === 1'b1) ? 1 : 0;
      cycles[GROUP]++;
      edges[GROUP] += edge_count;
      clocked : assert (edge_count == expected_count || misses >= REPORT_LIMIT)
        else $error("gating check: %s %s %s", kind, name, fault_text(edge_count, enable_at_edge));
      if (edge_count != expected_count) begin
        misses++;
        failures[GROUP]++;
      end
    end
    edge_count = 0;
  end

endmodule

// ============================================================================
// Registers behind one gate
// ============================================================================

// The registers are compared at every rising edge of clk with their value at
// the edge before, and any change across an edge whose enable was not high
// fails. The gated clock is also held to its enable, which catches a gate that
// opens too often in front of registers that load under a condition of their
// own.
module drs_gating_hold #(
  parameter int    GROUP  = 0,
  parameter int    WIDTH  = 1,
  parameter string PREFIX = "",
  parameter int    INDEX  = -1,
  parameter string SUFFIX = ""
) (
  input logic             clk,
  input logic             active,
  input logic             enable,
  input logic             gated_clk,
  input logic [WIDTH-1:0] value
);

  import drs_gating_check_pkg::*;

  string            name;
  logic [WIDTH-1:0] value_before;
  logic             enable_at_edge;
  bit               edge_due;
  bit               hold_due;
  bit               edge_seen;
  int unsigned      hold_misses;
  int unsigned      edge_misses;

  function automatic string edge_text(bit seen, logic enable);
    if (seen)
      return $sformatf("has a clock edge in a cycle with enable %b", enable);
    return $sformatf("has no clock edge in a cycle with enable %b", enable);
  endfunction

  initial begin
    name = instance_name(PREFIX, INDEX, SUFFIX);
    instances[GROUP]++;
  end

  always @(posedge clk) begin
    if (hold_due) begin
      unchanged : assert (value === value_before || hold_misses >= REPORT_LIMIT)
        else $error("gating check: registers of gate %s changed at an edge with enable %b", name, enable_at_edge);
      if (value !== value_before) begin
        hold_misses++;
        failures[GROUP]++;
      end
    end
    edge_due       = active;
    hold_due       = active && enable !== 1'b1;
    enable_at_edge = enable;
    value_before   = value;
    if (active)
      cycles[GROUP]++;
    if (hold_due)
      held[GROUP]++;
  end

  always @(posedge gated_clk)
    edge_seen = 1;

  always @(negedge clk) begin
    if (edge_due) begin
      if (edge_seen)
        edges[GROUP]++;
      opened : assert (edge_seen == !hold_due || edge_misses >= REPORT_LIMIT)
        else $error("gating check: gate %s %s", name, edge_text(edge_seen, enable_at_edge));
      if (edge_seen != !hold_due) begin
        edge_misses++;
        failures[GROUP]++;
      end
    end
    edge_seen = 0;
  end

endmodule

// ============================================================================
// Record banks
// ============================================================================

module drs_gating_bank_check (
  input logic       clk,
  input logic       rst_n,
  input logic       reset,
  input logic       scan_en,
  input logic [7:0] s2_read
);

  import drs_gating_check_pkg::*;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_bank_check
    drs_gating_macro #(
      .GROUP  (BANK_MACRO),
      .PREFIX ("u_bank_arbiter.gen_bank"),
      .INDEX  (b),
      .SUFFIX (".u_sram.u_macro")
    ) u_macro_check (
      .clk       (clk),
      .active    (active),
      .macro_clk (gen_bank[b].u_sram.u_macro.clk),
      .ce_in     (gen_bank[b].u_sram.u_macro.ce_in)
    );

    drs_gating_hold #(
      .GROUP  (BANK_READ),
      .WIDTH  (136),
      .PREFIX ("u_bank_arbiter.gen_bank"),
      .INDEX  (b),
      .SUFFIX (".u_gate")
    ) u_read (
      .clk       (clk),
      .active    (active),
      .enable    (s2_read[b]),
      .gated_clk (gen_bank[b].u_gate.gated_clk),
      .value     ({gen_bank[b].s3_row, gen_bank[b].s3_syndrome, gen_bank[b].s3_parity})
    );
  end

endmodule

// ============================================================================
// Read lanes
// ============================================================================

module drs_gating_lane_check #(
  parameter int LANES = 8
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 reset,
  input logic                 scan_en,
  input logic                 s3_walk,
  input logic [LANES-1:0]     s4_retired,
  input logic [LANES-1:0]     s4_mismatched,
  input logic [LANES-1:0]     s4_corrected,
  input logic [LANES-1:0]     s4_uncorrectable,
  input logic [LANES*114-1:0] s4_record
);

  import drs_gating_check_pkg::*;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  drs_gating_hold #(
    .GROUP  (LANE),
    .WIDTH  (LANES * 118),
    .PREFIX ("u_read_lanes.u_lane_gate")
  ) u_lane (
    .clk       (clk),
    .active    (active),
    .enable    (s3_walk),
    .gated_clk (u_lane_gate.gated_clk),
    .value     ({s4_retired, s4_mismatched, s4_corrected, s4_uncorrectable, s4_record})
  );

endmodule

// ============================================================================
// Reduction
// ============================================================================

module drs_gating_reduction_check #(
  parameter int LANES    = 8,
  parameter int SIDEBAND = 1,
  parameter int PAIRS    = (LANES + 1) / 2
) (
  input logic                clk,
  input logic                rst_n,
  input logic                reset,
  input logic                scan_en,
  input logic                in_valid,
  input logic                pair_valid,
  input logic                pair_first,
  input logic [SIDEBAND-1:0] pair_sideband,
  input logic [14:0]         pair_bytes         [PAIRS],
  input logic [1:0]          pair_retired       [PAIRS],
  input logic [1:0]          pair_mismatched    [PAIRS],
  input logic [1:0]          pair_corrected     [PAIRS],
  input logic [1:0]          pair_uncorrectable [PAIRS],
  input logic [PAIRS-1:0]    pair_any,
  input logic [113:0]        pair_newest        [PAIRS],
  input logic [25:0]         out_bytes,
  input logic [11:0]         out_retired,
  input logic [11:0]         out_mismatched,
  input logic [3:0]          out_corrected,
  input logic [3:0]          out_uncorrectable,
  input logic                out_any,
  input logic [113:0]        out_newest
);

  import drs_gating_check_pkg::*;

  localparam int PAIR_WIDTH = 15 + 4 * 2 + 114;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  // Pair registers
  logic [PAIRS*PAIR_WIDTH-1:0] pairs;
  logic                        retired_any;

  always_comb begin
    retired_any = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pairs[pair*PAIR_WIDTH +: PAIR_WIDTH] = {pair_bytes[pair], pair_retired[pair], pair_mismatched[pair],
                                              pair_corrected[pair], pair_uncorrectable[pair], pair_newest[pair]};
      retired_any = retired_any | (pair_retired[pair] != 2'd0);
    end
  end

  drs_gating_hold #(
    .GROUP  (PAIR),
    .WIDTH  (PAIRS * PAIR_WIDTH + PAIRS + SIDEBAND + 1),
    .PREFIX ("u_reduction.u_pair_gate")
  ) u_pair (
    .clk       (clk),
    .active    (active),
    .enable    (in_valid),
    .gated_clk (u_pair_gate.gated_clk),
    .value     ({pairs, pair_any, pair_sideband, pair_first})
  );

  // Range totals
  drs_gating_hold #(
    .GROUP  (TOTAL),
    .WIDTH  (26 + 12 + 12 + 4 + 4 + 1),
    .PREFIX ("u_reduction.u_total_gate")
  ) u_total (
    .clk       (clk),
    .active    (active),
    .enable    (pair_valid),
    .gated_clk (u_total_gate.gated_clk),
    .value     ({out_bytes, out_retired, out_mismatched, out_corrected, out_uncorrectable, out_any})
  );

  // Newest record, loaded when a pair holds a retired record
  drs_gating_hold #(
    .GROUP  (NEWEST),
    .WIDTH  (114),
    .PREFIX ("u_reduction.u_newest_gate")
  ) u_newest (
    .clk       (clk),
    .active    (active),
    .enable    (pair_valid && retired_any),
    .gated_clk (u_newest_gate.gated_clk),
    .value     (out_newest)
  );

endmodule

// ============================================================================
// Sample arithmetic
// ============================================================================

module drs_gating_arith_check #(
  parameter int INFO_WIDTH = 32
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  reset,
  input logic                  scan_en,
  input logic                  s6_valid,
  input logic                  s7_sample,
  input logic [7:0]            s7_conn,
  input logic [127:0]          s7_word,
  input logic [19:0]           s7_time,
  input logic [INFO_WIDTH-1:0] s7_info,
  input logic                  s7_segment_valid,
  input logic                  s7_retire,
  input logic                  s7_round_start,
  input logic                  s7_loss_round,
  input logic [12:0]           s7_old_round_lost,
  input logic [113:0]          s7_newest,
  input logic [11:0]           s7_retired,
  input logic [11:0]           s7_mismatched,
  input logic [3:0]            s7_corrected,
  input logic [3:0]            s7_uncorrectable,
  input logic [159:0]          sample_word
);

  import drs_gating_check_pkg::*;

  localparam int S7_WIDTH = 8 + 128 + 20 + INFO_WIDTH + 4 + 13 + 114 + 12 + 12 + 4 + 4;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  drs_gating_hold #(
    .GROUP  (STAGE7),
    .WIDTH  (S7_WIDTH),
    .PREFIX ("u_sample_arith.u_s7_gate")
  ) u_s7 (
    .clk       (clk),
    .active    (active),
    .enable    (s6_valid),
    .gated_clk (u_s7_gate.gated_clk),
    .value     ({s7_conn, s7_word, s7_time, s7_info, s7_segment_valid, s7_retire, s7_round_start,
                 s7_loss_round, s7_old_round_lost, s7_newest, s7_retired, s7_mismatched, s7_corrected,
                 s7_uncorrectable})
  );

  drs_gating_hold #(
    .GROUP  (STAGE8),
    .WIDTH  (160),
    .PREFIX ("u_sample_arith.u_s8_gate")
  ) u_s8 (
    .clk       (clk),
    .active    (active),
    .enable    (s7_sample),
    .gated_clk (u_s8_gate.gated_clk),
    .value     (sample_word)
  );

endmodule

// ============================================================================
// Connection-state store
// ============================================================================

module drs_gating_state_check (
  input logic         clk,
  input logic         rst_n,
  input logic         reset,
  input logic         scan_en,
  input logic         write_enable,
  input logic [7:0]   write_conn,
  input logic [255:0] location
);

  import drs_gating_check_pkg::*;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  // Location groups, opened by reset or a state write into the group
  for (genvar g = 0; g < 16; g++) begin : gen_location_check
    drs_gating_hold #(
      .GROUP  (LOCATION),
      .WIDTH  (16),
      .PREFIX ("u_sample_arith.u_conn_state.gen_location"),
      .INDEX  (g),
      .SUFFIX (".u_gate")
    ) u_location (
      .clk       (clk),
      .active    (active),
      .enable    (reset || (write_enable && write_conn[7:4] == 4'(g))),
      .gated_clk (gen_location[g].u_gate.gated_clk),
      .value     (location[g*16 +: 16])
    );
  end

  // Copies on the ungated clock
  drs_gating_macro #(
    .GROUP       (STATE_MACRO),
    .PREFIX      ("u_sample_arith.u_conn_state.u_copy0.u_macro"),
    .EVERY_CYCLE (1)
  ) u_copy0_check (
    .clk       (clk),
    .active    (active),
    .macro_clk (u_copy0.u_macro.clk),
    .ce_in     (u_copy0.u_macro.ce_in)
  );

  drs_gating_macro #(
    .GROUP       (STATE_MACRO),
    .PREFIX      ("u_sample_arith.u_conn_state.u_copy1.u_macro"),
    .EVERY_CYCLE (1)
  ) u_copy1_check (
    .clk       (clk),
    .active    (active),
    .macro_clk (u_copy1.u_macro.clk),
    .ce_in     (u_copy1.u_macro.ce_in)
  );

  // The table is clear after every reset, which needs reset in the gate enables.
  logic        reset_before;
  int unsigned misses;

  initial
    instances[RESET_CLEAR]++;

  always @(posedge clk) begin
    if (reset_before === 1'b1 && reset === 1'b0 && scan_en === 1'b0) begin
      cycles[RESET_CLEAR]++;
      location_clear : assert (location === '0 || misses >= REPORT_LIMIT)
        else $error("gating check: location table is not clear after reset (%h)", location);
      if (location !== '0) begin
        misses++;
        failures[RESET_CLEAR]++;
      end
    end
    reset_before = reset;
  end

endmodule

// ============================================================================
// Segment table
// ============================================================================

module drs_gating_segment_check (
  input logic         clk,
  input logic         rst_n,
  input logic         reset,
  input logic         scan_en,
  input logic         write_enable,
  input logic [7:0]   write_conn,
  input logic [255:0] valid,
  input logic [11:0]  placement [256]
);

  import drs_gating_check_pkg::*;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  // Segment groups, opened by reset or an open, move or close in the group
  for (genvar g = 0; g < 16; g++) begin : gen_segment_check
    logic [16*12-1:0] group_placement;

    for (genvar entry = 0; entry < 16; entry++) begin : gen_entry_check
      assign group_placement[entry*12 +: 12] = placement[g*16 + entry];
    end

    drs_gating_hold #(
      .GROUP  (SEGMENT),
      .WIDTH  (16 + 16 * 12),
      .PREFIX ("u_segment_table.gen_group"),
      .INDEX  (g),
      .SUFFIX (".u_gate")
    ) u_segment (
      .clk       (clk),
      .active    (active),
      .enable    (reset || (write_enable && write_conn[7:4] == 4'(g))),
      .gated_clk (gen_group[g].u_gate.gated_clk),
      .value     ({valid[g*16 +: 16], group_placement})
    );
  end

  // Every segment is invalid after every reset.
  logic        reset_before;
  int unsigned misses;

  initial
    instances[RESET_CLEAR]++;

  always @(posedge clk) begin
    if (reset_before === 1'b1 && reset === 1'b0 && scan_en === 1'b0) begin
      cycles[RESET_CLEAR]++;
      valid_clear : assert (valid === '0 || misses >= REPORT_LIMIT)
        else $error("gating check: segment valid bits are not clear after reset (%h)", valid);
      if (valid !== '0) begin
        misses++;
        failures[RESET_CLEAR]++;
      end
    end
    reset_before = reset;
  end

endmodule

// ============================================================================
// Pending-write queue
// ============================================================================

module drs_gating_append_check (
  input logic         clk,
  input logic         rst_n,
  input logic         reset,
  input logic         scan_en,
  input logic         record_valid,
  input logic         pending_write,
  input logic         head_valid,
  input logic         head_scrub,
  input logic [2:0]   spare_count,
  input logic [2:0]   write_pointer,
  input logic [127:0] head_data,
  input logic [2:0]   head_bank,
  input logic [7:0]   head_row,
  input logic [4:0]   head_stamp
);

  import drs_gating_check_pkg::*;

  localparam int SPARE = 7;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  // A record goes to the head when the head is free and no entry waits,
  // and to the entry at the write pointer otherwise.
  logic head_free;
  logic ring_empty;
  logic head_load;
  logic head_clear;
  logic entry_write;

  assign head_free   = !head_valid || pending_write;
  assign ring_empty  = spare_count == 3'd0;
  assign head_load   = head_free && (!ring_empty || record_valid);
  assign head_clear  = head_free && ring_empty && !record_valid && !head_scrub;
  assign entry_write = record_valid && !(head_free && ring_empty);

  for (genvar e = 0; e < SPARE; e++) begin : gen_pending_check
    drs_gating_hold #(
      .GROUP  (PENDING),
      .WIDTH  (128 + 3 + 8 + 5),
      .PREFIX ("u_append.gen_entry"),
      .INDEX  (e),
      .SUFFIX (".u_gate")
    ) u_entry (
      .clk       (clk),
      .active    (active),
      .enable    (entry_write && write_pointer == 3'(e)),
      .gated_clk (gen_entry[e].u_gate.gated_clk),
      .value     ({gen_entry[e].data, gen_entry[e].bank, gen_entry[e].row, gen_entry[e].stamp})
    );
  end

  drs_gating_hold #(
    .GROUP  (PENDING_HEAD),
    .WIDTH  (128 + 3 + 8 + 5),
    .PREFIX ("u_append.u_head_gate")
  ) u_head (
    .clk       (clk),
    .active    (active),
    .enable    (head_load || head_clear),
    .gated_clk (u_head_gate.gated_clk),
    .value     ({head_data, head_bank, head_row, head_stamp})
  );

endmodule

// ============================================================================
// Output queue
// ============================================================================

module drs_gating_queue_check #(
  parameter int DEPTH         = 16,
  parameter int RING          = DEPTH - 2,
  parameter int POINTER_WIDTH = $clog2(RING)
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     reset,
  input logic                     scan_en,
  input logic                     push,
  input logic [POINTER_WIDTH-1:0] write_pointer,
  input logic                     next_load,
  input logic [159:0]             next_data
);

  import drs_gating_check_pkg::*;

  logic active;

  drs_gating_window u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .scan_en (scan_en),
    .active  (active)
  );

  for (genvar e = 0; e < RING; e++) begin : gen_queue_check
    drs_gating_hold #(
      .GROUP  (QUEUE),
      .WIDTH  (160),
      .PREFIX ("u_sample_queue.gen_entry"),
      .INDEX  (e),
      .SUFFIX (".u_gate")
    ) u_entry (
      .clk       (clk),
      .active    (active),
      .enable    (push && write_pointer == POINTER_WIDTH'(e)),
      .gated_clk (gen_entry[e].u_gate.gated_clk),
      .value     (gen_entry[e].data)
    );
  end

  drs_gating_hold #(
    .GROUP  (QUEUE_NEXT),
    .WIDTH  (160),
    .PREFIX ("u_sample_queue.u_next_gate")
  ) u_next (
    .clk       (clk),
    .active    (active),
    .enable    (next_load),
    .gated_clk (u_next_gate.gated_clk),
    .value     (next_data)
  );

endmodule

// ============================================================================
// Forced bank 0 gate
// ============================================================================

// +gating_force=on or +gating_force=off holds the ENA pin of the cell in bank
// 0's macro gate after the first reset. The macro's ce_in is left alone.
module drs_gating_force (
  input logic clk,
  input logic reset
);

  string mode;

  initial begin
    if ($value$plusargs("gating_force=%s", mode)) begin
      @(negedge reset);
      @(negedge clk);
      if (mode == "on") begin
        force gen_bank[0].u_macro_gate.u_cell.ENA = 1'b1;
        $display("gating check: ENA of u_bank_arbiter.gen_bank[0].u_macro_gate.u_cell forced to 1");
      end else if (mode == "off") begin
        force gen_bank[0].u_macro_gate.u_cell.ENA = 1'b0;
        $display("gating check: ENA of u_bank_arbiter.gen_bank[0].u_macro_gate.u_cell forced to 0");
      end else begin
        $error("gating check: +gating_force=%s is neither on nor off", mode);
      end
    end
  end

endmodule

// ============================================================================
// Summary
// ============================================================================

// A final block would print after the bench's last line, so the summary is
// printed at the falling edge after the last expected word has been checked
// with no range outstanding. Edges after that point are still checked but not
// counted.
module drs_gating_summary (
  input logic clk
);

  import drs_gating_check_pkg::*;

  bit printed;

  task automatic print_summary();
    string line;
    string name;

    line = "GATING CHECK:";
    for (int group = 0; group < GROUPS; group++) begin
      name = group_label(group);
      if (instances[group] != 1)
        name = {name, "s"};
      if (group == RESET_CLEAR)
        line = {line, $sformatf(" %0d %s, %0d checked;", instances[group], name, cycles[group])};
      else if (group == BANK_MACRO || group == STATE_MACRO)
        line = {line, $sformatf(" %0d %s, %0d cycles, %0d edges;", instances[group], name, cycles[group],
                                edges[group])};
      else
        line = {line, $sformatf(" %0d %s, %0d cycles, %0d edges, %0d held;", instances[group], name,
                                cycles[group], edges[group], held[group])};
    end
    line = {line, $sformatf(" %0d failures", total_failures())};
    $display("%s", line);

    for (int group = 0; group < GROUPS; group++) begin
      checked : assert (cycles[group] != 0)
        else $error("gating check: no %s cycle was checked", group_label(group));
    end
  endtask

  function automatic int unsigned total_failures();
    int unsigned total;
    total = 0;
    for (int group = 0; group < GROUPS; group++)
      total += failures[group];
    return total;
  endfunction

  // The zero delay lets the checkers count the edge of this cycle first.
  always @(negedge clk) begin
    if (!printed && drs_tb.expect_pointer > 0 && drs_tb.expected[drs_tb.expect_pointer][163:160] == 4'd0
        && drs_tb.samples_epoch == drs_tb.ranges_epoch) begin
      printed = 1;
      #0;
      print_summary();
    end
  end

  final begin
    if (!printed)
      $error("gating check: the run ended before the summary point");
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

// A flat netlist has none of these modules, and the binds then do nothing.
bind drs_reset_tree drs_gating_summary u_gating_summary (.clk (clk));

bind drs_bank_arbiter drs_gating_bank_check u_gating_check (
  .clk     (clk),
  .rst_n   (u_reset_tree.rst_n),
  .reset   (reset),
  .scan_en (scan_en),
  .s2_read (s2_read)
);

bind drs_bank_arbiter drs_gating_force u_gating_force (.clk (clk), .reset (reset));

bind drs_read_lanes drs_gating_lane_check #(.LANES (LANES)) u_gating_check (
  .clk              (clk),
  .rst_n            (u_reset_tree.rst_n),
  .reset            (reset),
  .scan_en          (scan_en),
  .s3_walk          (s3_walk),
  .s4_retired       (s4_retired),
  .s4_mismatched    (s4_mismatched),
  .s4_corrected     (s4_corrected),
  .s4_uncorrectable (s4_uncorrectable),
  .s4_record        (s4_record)
);

bind drs_reduction drs_gating_reduction_check #(.LANES (LANES), .SIDEBAND (SIDEBAND)) u_gating_check (
  .clk                (clk),
  .rst_n              (u_reset_tree.rst_n),
  .reset              (reset),
  .scan_en            (scan_en),
  .in_valid           (in_valid),
  .pair_valid         (pair_valid),
  .pair_first         (pair_first),
  .pair_sideband      (pair_sideband),
  .pair_bytes         (pair_bytes),
  .pair_retired       (pair_retired),
  .pair_mismatched    (pair_mismatched),
  .pair_corrected     (pair_corrected),
  .pair_uncorrectable (pair_uncorrectable),
  .pair_any           (pair_any),
  .pair_newest        (pair_newest),
  .out_bytes          (out_bytes),
  .out_retired        (out_retired),
  .out_mismatched     (out_mismatched),
  .out_corrected      (out_corrected),
  .out_uncorrectable  (out_uncorrectable),
  .out_any            (out_any),
  .out_newest         (out_newest)
);

bind drs_sample_arith drs_gating_arith_check #(.INFO_WIDTH ($bits(s7_info))) u_gating_check (
  .clk               (clk),
  .rst_n             (u_reset_tree.rst_n),
  .reset             (reset),
  .scan_en           (scan_en),
  .s6_valid          (s6_valid),
  .s7_sample         (s7_sample),
  .s7_conn           (s7_conn),
  .s7_word           (s7_word),
  .s7_time           (s7_time),
  .s7_info           (s7_info),
  .s7_segment_valid  (s7_segment_valid),
  .s7_retire         (s7_retire),
  .s7_round_start    (s7_round_start),
  .s7_loss_round     (s7_loss_round),
  .s7_old_round_lost (s7_old_round_lost),
  .s7_newest         (s7_newest),
  .s7_retired        (s7_retired),
  .s7_mismatched     (s7_mismatched),
  .s7_corrected      (s7_corrected),
  .s7_uncorrectable  (s7_uncorrectable),
  .sample_word       (sample_word)
);

bind drs_conn_state drs_gating_state_check u_gating_check (
  .clk          (clk),
  .rst_n        (u_reset_tree.rst_n),
  .reset        (reset),
  .scan_en      (scan_en),
  .write_enable (write_enable),
  .write_conn   (write_conn),
  .location     (location)
);

bind drs_segment_table drs_gating_segment_check u_gating_check (
  .clk          (clk),
  .rst_n        (u_reset_tree.rst_n),
  .reset        (reset),
  .scan_en      (scan_en),
  .write_enable (write_enable),
  .write_conn   (write_conn),
  .valid        (valid),
  .placement    (placement)
);

bind drs_append drs_gating_append_check u_gating_check (
  .clk           (clk),
  .rst_n         (u_reset_tree.rst_n),
  .reset         (reset),
  .scan_en       (scan_en),
  .record_valid  (record_valid),
  .pending_write (pending_write),
  .head_valid    (head_valid),
  .head_scrub    (head_scrub),
  .spare_count   (spare_count),
  .write_pointer (write_pointer),
  .head_data     (head_data),
  .head_bank     (head_bank),
  .head_row      (head_row),
  .head_stamp    (head_stamp)
);

bind drs_sample_queue drs_gating_queue_check #(.DEPTH (DEPTH)) u_gating_check (
  .clk           (clk),
  .rst_n         (u_reset_tree.rst_n),
  .reset         (reset),
  .scan_en       (scan_en),
  .push          (push),
  .write_pointer (write_pointer),
  .next_load     (next_load),
  .next_data     (next_data)
);

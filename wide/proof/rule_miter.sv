// ============================================================================
// rule_miter.sv
// Release 1.6 and 1.7 sample arithmetic side by side
// ============================================================================

module rule_miter
  import drs_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              s4_valid,
  input  logic [2:0]        s4_kind,
  input  logic [7:0]        s4_conn,
  input  logic [19:0]       s4_time,
  input  logic              s4_segment_valid,
  input  logic              s4_last,
  input  logic [INFO_W-1:0] s4_info,

  input  logic [25:0]       range_bytes,
  input  logic [11:0]       range_retired,
  input  logic [11:0]       range_mismatched,
  input  logic [3:0]        range_corrected,
  input  logic [3:0]        range_uncorrectable,
  input  logic [3:0]        range_uncorrectable_next,
  input  logic              range_any,
  input  logic [113:0]      range_newest,

  // Read word of the store, one for both sides
  input  logic [127:0]      store_read_word
);

  // ==========================================================================
  // Sides
  // ==========================================================================

  typedef struct packed {
    logic         record_valid;
    logic [119:0] record_data;
    logic [2:0]   record_bank;
    logic [7:0]   record_row;
    logic         inject_valid;
    logic [6:0]   inject_position_a;
    logic [6:0]   inject_position_b;
    logic         inject_flip_a;
    logic         inject_flip_b;
    logic         sample_push;
    logic [159:0] sample_word;
  } outputs_t;

  typedef struct packed {
    logic         read_enable;
    logic [7:0]   read_conn;
    logic         write_enable;
    logic [7:0]   write_conn;
    logic [127:0] write_word;
  } store_t;

  typedef struct packed {
    logic              s5_valid;
    logic [2:0]        s5_kind;
    logic [7:0]        s5_conn;
    logic [19:0]       s5_time;
    logic              s5_segment_valid;
    logic              s5_write;
    logic              s5_sample;
    logic [INFO_W-1:0] s5_info;
    logic              s5_bypass;
    logic              s6_valid;
    logic [2:0]        s6_kind;
    logic [7:0]        s6_conn;
    logic [19:0]       s6_time;
    logic              s6_segment_valid;
    logic              s6_write;
    logic              s6_sample;
    logic [INFO_W-1:0] s6_info;
    logic              s6_bypass;
    logic              s6_range_slot;
    logic [127:0]      s6_read_word;
    logic              s7_sample;
    logic              s7_append;
    logic              s7_inject;
    logic [7:0]        s7_conn;
    logic [127:0]      s7_word;
    logic [19:0]       s7_time;
    logic [INFO_W-1:0] s7_info;
    logic              s7_segment_valid;
    logic              s7_retire;
    logic              s7_round_start;
    logic              s7_loss_round;
    logic [12:0]       s7_old_round_lost;
    logic [113:0]      s7_newest;
    logic [11:0]       s7_retired;
    logic [11:0]       s7_mismatched;
    logic [3:0]        s7_corrected;
    logic [3:0]        s7_uncorrectable;
    logic [7:0]        sequence_count;
  } registers_t;

  outputs_t   patched_outputs,   plain_outputs;
  store_t     patched_store,     plain_store;
  registers_t patched_registers, plain_registers;
  logic [12:0] patched_operand_held;
  logic [12:0] plain_operand;

// Besides its own ports, each side has the pins of its store and its
// registers as ports, which rule_proof.sby adds.
`define RULE_SIDE_PORTS(outputs, store, registers) \
    .clk                        (clk), \
    .reset                      (reset), \
    .scan_en                    (scan_en), \
    .s4_valid                   (s4_valid), \
    .s4_kind                    (s4_kind), \
    .s4_conn                    (s4_conn), \
    .s4_time                    (s4_time), \
    .s4_segment_valid           (s4_segment_valid), \
    .s4_last                    (s4_last), \
    .s4_info                    (s4_info), \
    .range_bytes                (range_bytes), \
    .range_retired              (range_retired), \
    .range_mismatched           (range_mismatched), \
    .range_corrected            (range_corrected), \
    .range_uncorrectable        (range_uncorrectable), \
    .range_uncorrectable_next   (range_uncorrectable_next), \
    .range_any                  (range_any), \
    .range_newest               (range_newest), \
    .record_valid               (outputs.record_valid), \
    .record_data                (outputs.record_data), \
    .record_bank                (outputs.record_bank), \
    .record_row                 (outputs.record_row), \
    .inject_valid               (outputs.inject_valid), \
    .inject_position_a          (outputs.inject_position_a), \
    .inject_position_b          (outputs.inject_position_b), \
    .inject_flip_a              (outputs.inject_flip_a), \
    .inject_flip_b              (outputs.inject_flip_b), \
    .sample_push                (outputs.sample_push), \
    .sample_word                (outputs.sample_word), \
    .u_conn_state_read_word     (store_read_word), \
    .u_conn_state_read_enable   (store.read_enable), \
    .u_conn_state_read_conn     (store.read_conn), \
    .u_conn_state_write_enable  (store.write_enable), \
    .u_conn_state_write_conn    (store.write_conn), \
    .u_conn_state_write_word    (store.write_word), \
    .s5_valid                   (registers.s5_valid), \
    .s5_kind                    (registers.s5_kind), \
    .s5_conn                    (registers.s5_conn), \
    .s5_time                    (registers.s5_time), \
    .s5_segment_valid           (registers.s5_segment_valid), \
    .s5_write                   (registers.s5_write), \
    .s5_sample                  (registers.s5_sample), \
    .s5_info                    (registers.s5_info), \
    .s5_bypass                  (registers.s5_bypass), \
    .s6_valid                   (registers.s6_valid), \
    .s6_kind                    (registers.s6_kind), \
    .s6_conn                    (registers.s6_conn), \
    .s6_time                    (registers.s6_time), \
    .s6_segment_valid           (registers.s6_segment_valid), \
    .s6_write                   (registers.s6_write), \
    .s6_sample                  (registers.s6_sample), \
    .s6_info                    (registers.s6_info), \
    .s6_bypass                  (registers.s6_bypass), \
    .s6_range_slot              (registers.s6_range_slot), \
    .s6_read_word               (registers.s6_read_word), \
    .s7_sample                  (registers.s7_sample), \
    .s7_append                  (registers.s7_append), \
    .s7_inject                  (registers.s7_inject), \
    .s7_conn                    (registers.s7_conn), \
    .s7_word                    (registers.s7_word), \
    .s7_time                    (registers.s7_time), \
    .s7_info                    (registers.s7_info), \
    .s7_segment_valid           (registers.s7_segment_valid), \
    .s7_retire                  (registers.s7_retire), \
    .s7_round_start             (registers.s7_round_start), \
    .s7_loss_round              (registers.s7_loss_round), \
    .s7_old_round_lost          (registers.s7_old_round_lost), \
    .s7_newest                  (registers.s7_newest), \
    .s7_retired                 (registers.s7_retired), \
    .s7_mismatched              (registers.s7_mismatched), \
    .s7_corrected               (registers.s7_corrected), \
    .s7_uncorrectable           (registers.s7_uncorrectable), \
    .sequence_count             (registers.sequence_count)

  drs_sample_arith_patched u_patched (
    `RULE_SIDE_PORTS(patched_outputs, patched_store, patched_registers),
    .s6_range_operand_held      (patched_operand_held)
  );

  drs_sample_arith u_plain (
    `RULE_SIDE_PORTS(plain_outputs, plain_store, plain_registers),
    .s6_loss_operand            (plain_operand)
  );

`undef RULE_SIDE_PORTS

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // The patch holds these operand bits inverted in its kit flops.
  localparam logic [12:0] OPERAND_HELD_INVERTED = 13'b1000011110101;

  function automatic logic slots_consistent(registers_t r);
    return (r.s6_range_slot == (r.s6_sample && r.s6_segment_valid))
        && (!r.s5_sample || (r.s5_kind == KIND_RANGE))
        && (!r.s6_sample || (r.s6_kind == KIND_RANGE));
  endfunction

  logic registers_match;
  logic operand_matches;

  assign registers_match = (patched_registers == plain_registers);
  assign operand_matches = (patched_operand_held == (plain_operand ^ OPERAND_HELD_INVERTED));

`ifdef RULE_SETTLE

  // ==========================================================================
  // Settling from any power-up
  // ==========================================================================

  // Every S5 and S6 register loads on every edge, so the invariants hold on
  // each side from the second rising edge on, whatever it powered up in.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges != 2'd0) begin
      assert (patched_registers.s6_range_slot
              == (patched_registers.s6_sample && patched_registers.s6_segment_valid));
      assert (plain_registers.s6_range_slot
              == (plain_registers.s6_sample && plain_registers.s6_segment_valid));
      assert (!patched_registers.s5_sample || (patched_registers.s5_kind == KIND_RANGE));
      assert (!plain_registers.s5_sample || (plain_registers.s5_kind == KIND_RANGE));
    end
    if (edges == 2'd2) begin
      assert (slots_consistent(patched_registers));
      assert (slots_consistent(plain_registers));
    end
  end

`else

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both sides start in one paired state that meets the invariants, with the
  // clock low so that the gate latches are open and follow their enables.
  // sample_push and sample_word are registers too.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!clk);
      assume (registers_match);
      assume (operand_matches);
      assume (patched_outputs.sample_push == plain_outputs.sample_push);
      assume (patched_outputs.sample_word == plain_outputs.sample_word);
      assume (slots_consistent(patched_registers));
      assume (slots_consistent(plain_registers));
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  always_comb begin
    assert (slots_consistent(patched_registers));
    assert (slots_consistent(plain_registers));
    assert (registers_match);
    assert (operand_matches);
    assert (patched_store == plain_store);
    assert (patched_outputs == plain_outputs);
  end

`endif

endmodule

// ============================================================================
// drs_sample_arith.sv
// Connection state update and sample assembly
// ============================================================================

module drs_sample_arith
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

  output logic              record_valid,
  output logic [119:0]      record_data,
  output logic [2:0]        record_bank,
  output logic [7:0]        record_row,
  output logic              inject_valid,
  output logic [6:0]        inject_position_a,
  output logic [6:0]        inject_position_b,
  output logic              inject_flip_a,
  output logic              inject_flip_b,

  output logic              sample_push,
  output logic [159:0]      sample_word
);

  // ==========================================================================
  // S5 and S6 slot registers
  // ==========================================================================

  logic              s4_read;
  logic              s4_write;
  logic              s4_sample;

  // Send events, loss reports and closes reach this point only on a valid
  // segment. A range touches the state once, on its last walk cycle.
  assign s4_sample = (s4_kind == KIND_RANGE) && s4_last;
  assign s4_read   = (s4_sample && s4_segment_valid)
                  || (s4_kind == KIND_SEND)
                  || (s4_kind == KIND_LOSS)
                  || (s4_kind == KIND_CLOSE);
  assign s4_write  = s4_read || (s4_kind == KIND_OPEN);

  logic              s5_valid;
  logic [2:0]        s5_kind;
  logic [7:0]        s5_conn;
  logic [19:0]       s5_time;
  logic              s5_segment_valid;
  logic              s5_write;
  logic              s5_sample;
  logic [INFO_W-1:0] s5_info;

  logic              s6_valid;
  logic [2:0]        s6_kind;
  logic [7:0]        s6_conn;
  logic [19:0]       s6_time;
  logic              s6_segment_valid;
  logic              s6_write;
  logic              s6_sample;
  logic [INFO_W-1:0] s6_info;
  logic              s6_bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_kind          <= s4_kind;
    s5_conn          <= s4_conn;
    s5_time          <= s4_time;
    s5_segment_valid <= s4_segment_valid;
    s5_write         <= s4_write;
    s5_sample        <= s4_sample;
    s5_info          <= s4_info;
    s6_kind          <= s5_kind;
    s6_conn          <= s5_conn;
    s6_time          <= s5_time;
    s6_segment_valid <= s5_segment_valid;
    s6_write         <= s5_write;
    s6_sample        <= s5_sample;
    s6_info          <= s5_info;
  end

  // The loss adder takes U in place of the info field on a range slot, where
  // that field holds the dropped-item count. U leaves the reduction far from
  // the adder, so the operand and the range flag are registered here from the
  // count that the reduction's output register takes at the same edge.
  logic        s5_range_slot;
  logic        s6_range_slot;
  logic [12:0] s6_loss_operand;

  assign s5_range_slot = s5_sample && s5_segment_valid;

  always_ff @(posedge clk) begin
    s6_range_slot   <= s5_range_slot;
    s6_loss_operand <= s5_range_slot ? {9'd0, range_uncorrectable_next} : s5_info[INFO_LOST +: 13];
  end

  // Both bypass selects are settled one stage early. The slot that enters S5
  // reads on the edge that writes the word of the slot two ahead, and the slot
  // that enters S6 follows the slot whose word is written on the next edge.
  logic s5_bypass;

  always_ff @(posedge clk) begin
    s5_bypass <= s6_valid && s6_write && (s6_conn == s4_conn);
    s6_bypass <= s6_valid && s6_write && (s6_conn == s5_conn);
  end

  // ==========================================================================
  // Connection state store
  // ==========================================================================

  logic [127:0] read_word;
  logic         state_write;
  logic [127:0] state_next;

  // The read is set up from S4 so that the word arrives during S5 and is
  // registered for S6.
  drs_conn_state u_conn_state (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (s4_valid && s4_read),
    .read_conn    (s4_conn),
    .read_word    (read_word),
    .write_enable (state_write),
    .write_conn   (s6_conn),
    .write_word   (state_next)
  );

  // ==========================================================================
  // S6: read register with the second bypass level
  // ==========================================================================

  logic [7:0]   s7_conn;
  logic [127:0] s7_word;
  logic [127:0] s6_read_word;

  // The read missed the word of the slot two ahead, which was written on the
  // edge of the read and now stands in the S7 register.
  always_ff @(posedge clk) begin
    s6_read_word <= s5_bypass ? s7_word : read_word;
  end

  // ==========================================================================
  // S7: bypass, accumulate, round and loss decisions
  // ==========================================================================

  // The word of the slot ahead is written on the next edge, so that slot
  // hands it over whole. It takes priority over the read register.
  logic [127:0] state;

  assign state = s6_bypass ? s7_word : s6_read_word;

  // --------------------------------------------------------------------------
  // State fields
  // --------------------------------------------------------------------------

  logic [25:0] state_delivered;
  logic [12:0] state_lost;
  logic [25:0] state_next_round;
  logic [12:0] state_round_lost;
  logic        state_loss_in_round;
  logic [7:0]  state_round_count;

  assign state_delivered     = state[CS_DELIVERED +: 26];
  assign state_lost          = state[CS_LOST +: 13];
  assign state_next_round    = state[CS_NEXT_ROUND +: 26];
  assign state_round_lost    = state[CS_ROUND_LOST +: 13];
  assign state_loss_in_round = state[CS_LOSS_IN_ROUND];
  assign state_round_count   = state[CS_ROUND_COUNT +: 8];

  // --------------------------------------------------------------------------
  // Range update
  // --------------------------------------------------------------------------

  logic [25:0] newest_delivered;
  logic [19:0] newest_send_time;
  logic        range_update;
  logic [25:0] delivered_sum;
  logic        delivered_below_mark;
  logic        delivered_below_newest;
  logic        newest_at_mark;
  logic        newest_past_mark;
  logic        round_start;

  assign newest_delivered = range_newest[REC_DELIVERED +: 26];
  assign newest_send_time = range_newest[REC_SEND_TIME +: 20];

  assign range_update  = s6_valid && s6_sample && s6_segment_valid && range_any;
  assign delivered_sum = state_delivered + range_bytes;

  // The newest record is at or past the round mark when, counted back from
  // the delivered bytes ahead of the range, it lies no farther than the mark.
  // Both distances stay below 2^26. The compare of the two differences is
  // taken from three carry chains side by side, which keeps it as shallow as
  // one subtraction in the accumulator's cycle.
  assign delivered_below_mark   = state_delivered < state_next_round;
  assign delivered_below_newest = state_delivered < newest_delivered;
  assign newest_at_mark         = newest_delivered >= state_next_round;
  assign newest_past_mark       = (delivered_below_mark && !delivered_below_newest)
                               || ((delivered_below_mark == delivered_below_newest) && newest_at_mark);
  assign round_start            = range_update && newest_past_mark;

  // --------------------------------------------------------------------------
  // Losses
  // --------------------------------------------------------------------------

  // A range on a valid segment counts its uncorrectable rows as lost packets,
  // as a loss report just ahead of the range would.
  logic [12:0] loss_count;
  logic [12:0] lost_sum;
  logic        range_loss;
  logic        loss_in_round;

  assign loss_count    = s6_info[INFO_LOST +: 13];
  assign lost_sum      = state_lost + s6_loss_operand;
  assign range_loss    = s6_range_slot && (s6_loss_operand[3:0] != 4'd0);
  assign loss_in_round = state_loss_in_round || range_loss;

  // --------------------------------------------------------------------------
  // Next word
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (s6_kind)
      KIND_RANGE: begin
        if (s6_range_slot) begin
          state_next[CS_LOST +: 13]           = lost_sum;
          state_next[CS_LOSS_IN_ROUND]        = loss_in_round;
        end
        if (range_update) begin
          state_next[CS_DELIVERED +: 26]      = delivered_sum;
          state_next[CS_DELIVERED_TIME +: 20] = s6_time;
          state_next[CS_FIRST_SENT +: 20]     = newest_send_time;
        end
        if (round_start) begin
          state_next[CS_NEXT_ROUND +: 26]     = delivered_sum;
          state_next[CS_ROUND_COUNT +: 8]     = state_round_count + 8'd1;
          state_next[CS_ROUND_LOST +: 13]     = lost_sum;
          state_next[CS_LOSS_IN_ROUND]        = 1'b0;
        end
      end
      KIND_SEND: begin
        if (s6_info[INFO_RESTART]) begin
          state_next[CS_DELIVERED_TIME +: 20] = s6_time;
          state_next[CS_FIRST_SENT +: 20]     = s6_time;
        end
      end
      KIND_LOSS: begin
        state_next[CS_LOST +: 13]             = lost_sum;
        state_next[CS_LOSS_IN_ROUND]          = state_loss_in_round || (loss_count != 13'd0);
      end
      KIND_OPEN: begin
        state_next                            = '0;
        state_next[CS_DELIVERED_TIME +: 20]   = s6_time;
        state_next[CS_FIRST_SENT +: 20]       = s6_time;
        state_next[CS_OPEN]                   = 1'b1;
      end
      KIND_CLOSE: begin
        state_next[CS_OPEN]                   = 1'b0;
      end
      default: begin
        state_next = state;
      end
    endcase
  end

  assign state_write = s6_valid && s6_write;

  // --------------------------------------------------------------------------
  // S7 registers
  // --------------------------------------------------------------------------

  logic              s7_sample;
  logic              s7_append;
  logic              s7_inject;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_sample <= 1'b0;
      s7_append <= 1'b0;
      s7_inject <= 1'b0;
    end else begin
      s7_sample <= s6_valid && s6_sample;
      s7_append <= s6_valid && (s6_kind == KIND_SEND);
      s7_inject <= s6_valid && (s6_kind == KIND_INJECT);
    end
  end

  logic s7_clk;

  drs_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_conn           <= s6_conn;
    s7_word           <= state_next;
    s7_time           <= s6_time;
    s7_info           <= s6_info;
    s7_segment_valid  <= s6_segment_valid;
    s7_retire         <= range_update;
    s7_round_start    <= round_start;
    s7_loss_round     <= loss_in_round;
    s7_old_round_lost <= state_round_lost;
    s7_newest         <= range_newest;
    s7_retired        <= range_retired;
    s7_mismatched     <= range_mismatched;
    s7_corrected      <= range_corrected;
    s7_uncorrectable  <= range_uncorrectable;
  end

  // ==========================================================================
  // S8: record of a send event
  // ==========================================================================

  assign record_valid = s7_append;
  assign record_bank  = s7_info[INFO_BANK +: 3];
  assign record_row   = s7_info[INFO_ROW +: 8];

  always_comb begin
    record_data                             = '0;
    record_data[REC_SEND_TIME +: 20]        = s7_time;
    record_data[REC_SIZE +: 14]             = s7_info[INFO_SIZE +: 14];
    record_data[REC_DELIVERED +: 26]        = s7_word[CS_DELIVERED +: 26];
    record_data[REC_DELIVERED_TIME +: 20]   = s7_word[CS_DELIVERED_TIME +: 20];
    record_data[REC_FIRST_SENT +: 20]       = s7_word[CS_FIRST_SENT +: 20];
    record_data[REC_LOST +: 13]             = s7_word[CS_LOST +: 13];
    record_data[REC_APP]                    = s7_info[INFO_APP];
    record_data[REC_TAG +: 5]               = s7_info[INFO_TAG +: 5];
    record_data[REC_TAG_VALID]              = 1'b1;
  end

  assign inject_valid      = s7_inject;
  assign inject_position_a = s7_info[INFO_POSITION_A +: 7];
  assign inject_position_b = s7_info[INFO_POSITION_B +: 7];
  assign inject_flip_a     = s7_info[INFO_FLIP_A];
  assign inject_flip_b     = s7_info[INFO_FLIP_B];

  // ==========================================================================
  // S8: sample assembly
  // ==========================================================================

  logic [25:0] delivered_delta;
  logic [19:0] send_elapsed;
  logic [19:0] ack_elapsed;
  logic [19:0] interval;
  logic        interval_zero;
  logic [12:0] lost_delta;
  logic [12:0] round_lost;
  logic [7:0]  sequence_count;
  logic [159:0] sample_next;

  assign delivered_delta = s7_word[CS_DELIVERED +: 26] - s7_newest[REC_DELIVERED +: 26];
  assign send_elapsed    = s7_newest[REC_SEND_TIME +: 20] - s7_newest[REC_FIRST_SENT +: 20];
  assign ack_elapsed     = s7_word[CS_DELIVERED_TIME +: 20] - s7_newest[REC_DELIVERED_TIME +: 20];
  assign interval        = (send_elapsed > ack_elapsed) ? send_elapsed : ack_elapsed;

  // Both elapsed times zero give an interval of one tick. The operands are
  // compared beside the subtractions, and only interval bit 0 takes the
  // flag, so the subtractions and the comparison keep their depth.
  assign interval_zero   = s7_retire
                        && (s7_newest[REC_SEND_TIME +: 20] == s7_newest[REC_FIRST_SENT +: 20])
                        && (s7_word[CS_DELIVERED_TIME +: 20] == s7_newest[REC_DELIVERED_TIME +: 20]);
  assign lost_delta      = s7_word[CS_LOST +: 13] - s7_newest[REC_LOST +: 13];
  assign round_lost      = s7_round_start ? (s7_word[CS_LOST +: 13] - s7_old_round_lost) : 13'd0;

  always_comb begin
    sample_next = '0;

    sample_next[SMP_CONN +: 8]     = s7_conn;
    sample_next[SMP_SEQUENCE +: 8] = sequence_count;
    sample_next[SMP_DROPPED +: 8]  = s7_info[INFO_DROPPED +: 8];

    if (s7_retire) begin
      sample_next[SMP_VALID]            = 1'b1;
      sample_next[SMP_APP]              = s7_newest[REC_APP];
      sample_next[SMP_ROUND_START]      = s7_round_start;
      sample_next[SMP_LOSS_ROUND]       = s7_round_start && s7_loss_round;
      sample_next[SMP_DELIVERED +: 26]  = delivered_delta;
      sample_next[SMP_INTERVAL +: 20]   = interval;
      sample_next[SMP_INTERVAL]         = interval[0] || interval_zero;
      sample_next[SMP_ACK_ELAPSED +: 20] = ack_elapsed;
      sample_next[SMP_LOST +: 13]       = lost_delta;
      sample_next[SMP_ROUND_LOST +: 13] = round_lost;
    end

    if (s7_segment_valid) begin
      sample_next[SMP_ROUND_COUNT +: 8]   = s7_word[CS_ROUND_COUNT +: 8];
      sample_next[SMP_RETIRED +: 12]      = s7_retired;
      sample_next[SMP_MISMATCHED +: 12]   = s7_mismatched;
      sample_next[SMP_CORRECTED +: 4]     = s7_corrected;
      sample_next[SMP_UNCORRECTABLE +: 4] = s7_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_count <= 8'd0;
      sample_push    <= 1'b0;
    end else begin
      sequence_count <= sequence_count + 8'(s7_sample);
      sample_push    <= s7_sample;
    end
  end

  logic s8_clk;

  drs_clock_gate u_s8_gate (
    .clk         (clk),
    .enable      (s7_sample),
    .test_enable (scan_en),
    .gated_clk   (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    sample_word <= sample_next;
  end

endmodule

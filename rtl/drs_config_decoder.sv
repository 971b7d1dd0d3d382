// ============================================================================
// drs_config_decoder.sv
// Configuration check, segment updates, drain and scrub
// ============================================================================

module drs_config_decoder
  import drs_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic [111:30] check_item,
  output logic         check_ok,

  input  logic         close_valid,
  input  logic [7:0]   close_conn,

  input  logic         slot_valid,
  input  logic [2:0]   slot_kind,
  input  logic [7:0]   slot_conn,
  input  logic [7:0]   slot_base,
  input  logic [3:0]   slot_size_code,
  input  logic         slot_segment_valid,
  input  logic         appends_idle,

  output logic         barrier_release,
  output logic         scrub_active,
  output logic [7:0]   scrub_row,

  output logic         segment_write,
  output logic [7:0]   segment_write_conn,
  output logic [12:0]  segment_write_entry
);

  // ==========================================================================
  // Format check of a configuration item
  // ==========================================================================

  logic [3:0] opcode;
  logic [7:0] base;
  logic [3:0] size_code;
  logic [7:0] base_mask;
  logic       place_ok;

  assign opcode    = check_item[33:30];
  assign base      = check_item[41:34];
  assign size_code = check_item[45:42];
  assign base_mask = 8'((9'd1 << size_code) - 9'd1);
  assign place_ok  = (size_code <= 4'd8) && ((base & base_mask) == 8'd0);

  always_comb begin
    case (opcode)
      4'd0, 4'd1: check_ok = place_ok && (check_item[111:46] == '0);
      4'd2:       check_ok = (check_item[111:34] == '0);
      4'd3:       check_ok = (check_item[111:50] == '0);
      default:    check_ok = 1'b0;
    endcase
  end

  // ==========================================================================
  // Open and move: drain, scrub, then the segment becomes valid
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SCRUB
  } phase_t;

  phase_t     phase;
  logic [7:0] target_conn;
  logic [7:0] target_base;
  logic [3:0] target_size_code;
  logic [7:0] rows_left;
  logic       final_row;
  logic       slot_open;
  logic       slot_move;
  logic       move_refused;
  logic       scrub_last;

  // Open and move start from S1, where the segment lookup is registered. A
  // move of a connection whose segment is not valid is dropped.
  assign slot_open    = slot_valid && (slot_kind == KIND_OPEN);
  assign slot_move    = slot_valid && (slot_kind == KIND_MOVE);
  assign move_refused = slot_move && !slot_segment_valid;
  assign scrub_last   = (phase == SCRUB) && final_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (slot_open || (slot_move && !move_refused)) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (appends_idle) begin
            phase <= SCRUB;
          end
        end
        SCRUB: begin
          if (scrub_last) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && slot_valid) begin
      target_conn      <= slot_conn;
      target_base      <= slot_base;
      target_size_code <= slot_size_code;
    end
    if (phase == DRAIN) begin
      scrub_row <= target_base;
      rows_left <= 8'((9'd1 << target_size_code) - 9'd1);
      final_row <= (target_size_code == 4'd0);
    end else if (phase == SCRUB) begin
      scrub_row <= scrub_row + 8'd1;
      rows_left <= rows_left - 8'd1;
      final_row <= (rows_left == 8'd1);
    end
  end

  assign scrub_active    = (phase == SCRUB);
  assign barrier_release = scrub_last || move_refused;

  // ==========================================================================
  // Segment table writes
  // ==========================================================================

  // A close clears the valid bit as it enters S1, so the next lookup sees
  // it. Clearing it again on a closed connection changes nothing.
  always_comb begin
    if (scrub_last) begin
      segment_write       = 1'b1;
      segment_write_conn  = target_conn;
      segment_write_entry = {1'b1, target_base, target_size_code};
    end else begin
      segment_write       = close_valid;
      segment_write_conn  = close_conn;
      segment_write_entry = 13'd0;
    end
  end

endmodule

// ============================================================================
// drs_range_walker.sv
// Port registers, slot arbitration and range walk
// ============================================================================

module drs_range_walker
  import drs_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_input,
  input  logic              reset_busy,

  input  logic              send_valid,
  input  logic [95:0]       send_data,
  output logic              send_ready,
  input  logic              ack_valid,
  input  logic [111:0]      ack_data,
  output logic              ack_ready,

  input  logic              credit_available,
  output logic              credit_take,

  output logic [111:30]     config_item,
  input  logic              config_ok,

  output logic [7:0]        ack_lookup_conn,
  input  logic [12:0]       ack_lookup_entry,
  output logic [7:0]        send_lookup_conn,
  input  logic [12:0]       send_lookup_entry,

  output logic              close_valid,
  output logic [7:0]        close_conn,
  output logic              slot_valid,
  output logic [2:0]        slot_kind,
  output logic [7:0]        slot_conn,
  output logic [7:0]        slot_base,
  output logic [3:0]        slot_size_code,
  output logic              slot_segment_valid,
  input  logic              barrier_release,
  input  logic              scrub_active,
  output logic              appends_idle,

  input  logic              force_write,
  input  logic              pending_valid,
  input  logic              pending_write,

  output logic              walk_read,
  output logic [2:0]        walk_start_bank,
  output logic [7:0]        walk_row,
  output logic [7:0]        walk_next_row,
  output logic [3:0]        walk_lane_count,

  output logic              s2_valid,
  output logic [2:0]        s2_kind,
  output logic [7:0]        s2_conn,
  output logic [19:0]       s2_time,
  output logic              s2_segment_valid,
  output logic              s2_first,
  output logic              s2_last,
  output logic [2:0]        s2_start_bank,
  output logic [3:0]        s2_lane_count,
  output logic [4:0]        s2_tag,
  output logic [3:0]        s2_wrap_lane,
  output logic [INFO_W-1:0] s2_info
);

  localparam logic [11:0] WALK_STEP = 12'(LANES);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         ack_accept;
  logic         send_accept;
  logic [2:0]   order_stamp;
  logic         ack_head_valid;
  logic [111:0] ack_head;
  logic [2:0]   ack_stamp;
  logic         ack_pop;
  logic         send_head_valid;
  logic [95:0]  send_head;
  logic [2:0]   send_stamp;
  logic         send_pop;

  drs_port_buffer #(
    .WIDTH (112)
  ) u_ack_port (
    .clk         (clk),
    .reset       (reset),
    .reset_input (reset_input),
    .reset_busy  (reset_busy),
    .in_valid    (ack_valid),
    .in_data     (ack_data),
    .in_ready    (ack_ready),
    .in_accept   (ack_accept),
    .order_stamp (order_stamp),
    .head_valid  (ack_head_valid),
    .head_data   (ack_head),
    .head_stamp  (ack_stamp),
    .head_pop    (ack_pop)
  );

  drs_port_buffer #(
    .WIDTH (96)
  ) u_send_port (
    .clk         (clk),
    .reset       (reset),
    .reset_input (reset_input),
    .reset_busy  (reset_busy),
    .in_valid    (send_valid),
    .in_data     (send_data),
    .in_ready    (send_ready),
    .in_accept   (send_accept),
    .order_stamp (order_stamp),
    .head_valid  (send_head_valid),
    .head_data   (send_head),
    .head_stamp  (send_stamp),
    .head_pop    (send_pop)
  );

  // Items of one edge share a stamp. At most four items wait, so a 3-bit
  // stamp orders them.
  always_ff @(posedge clk) begin
    if (reset) begin
      order_stamp <= 3'd0;
    end else if (ack_accept || send_accept) begin
      order_stamp <= order_stamp + 3'd1;
    end
  end

  // ==========================================================================
  // Type decode of the port heads
  // ==========================================================================

  logic [2:0]  ack_kind;
  logic [2:0]  send_kind;
  logic [15:0] ack_argument;
  logic [15:0] send_argument;

  assign config_item = ack_head[111:30];

  always_comb begin
    case (ack_head[1:0])
      2'd0: begin
        ack_kind = (ack_head[111:57] == '0) ? KIND_RANGE : KIND_DROP;
      end
      2'd1: begin
        ack_kind = (ack_head[111:43] == '0) ? KIND_LOSS : KIND_DROP;
      end
      2'd2: begin
        if (!config_ok) begin
          ack_kind = KIND_DROP;
        end else begin
          case (ack_head[31:30])
            2'd0:    ack_kind = KIND_OPEN;
            2'd1:    ack_kind = KIND_MOVE;
            2'd2:    ack_kind = KIND_CLOSE;
            default: ack_kind = KIND_INJECT;
          endcase
        end
      end
      default: begin
        ack_kind = KIND_DROP;
      end
    endcase
  end

  assign send_kind = (send_head[95:60] == '0) ? KIND_SEND : KIND_DROP;

  // Loss count, or base and size code, or inject positions and flips
  assign ack_argument  = (ack_head[1:0] == 2'd1) ? {3'd0, ack_head[42:30]} : ack_head[49:34];
  assign send_argument = {send_head[59:58], send_head[37:24]};

  // ==========================================================================
  // Arbitration into S0
  // ==========================================================================

  logic        s0_valid;
  logic [2:0]  s0_kind;
  logic [7:0]  s0_conn;
  logic [19:0] s0_time;
  logic [15:0] s0_pn;
  logic [10:0] s0_count;
  logic [15:0] s0_argument;
  logic        s0_advance;
  logic        s0_free;
  logic        s1_free;

  logic        stamp_order;
  logic        pick_ack;
  logic        pick_send;
  logic [2:0]  pick_kind;
  logic        credit_wait;
  logic        grant;
  logic        barrier;

  // The ACK head goes first when it is not younger than the send head.
  assign stamp_order = (send_stamp - ack_stamp) < 3'd4;
  assign pick_ack    = ack_head_valid && (!send_head_valid || stamp_order);
  assign pick_send   = send_head_valid && !pick_ack;
  assign pick_kind   = pick_ack ? ack_kind : send_kind;
  assign credit_wait = pick_ack && (ack_kind == KIND_RANGE) && !credit_available;

  assign grant       = !reset_busy && !barrier && s0_free && (pick_ack || pick_send) && !credit_wait;
  assign ack_pop     = grant && pick_ack;
  assign send_pop    = grant && pick_send;
  assign credit_take = ack_pop && (ack_kind == KIND_RANGE);

  assign s0_advance  = s0_valid && s1_free;
  assign s0_free     = !s0_valid || s0_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
    end else if (grant) begin
      s0_valid <= 1'b1;
    end else if (s0_advance) begin
      s0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      s0_kind     <= pick_kind;
      s0_conn     <= pick_ack ? ack_head[9:2] : send_head[7:0];
      s0_time     <= pick_ack ? ack_head[29:10] : send_head[57:38];
      s0_pn       <= pick_ack ? ack_head[45:30] : send_head[23:8];
      s0_count    <= ack_head[56:46];
      s0_argument <= pick_ack ? ack_argument : send_argument;
    end
  end

  // --------------------------------------------------------------------------
  // Segment lookup of both port heads
  // --------------------------------------------------------------------------

  // Both heads are looked up every cycle and registered without an enable,
  // so that neither the arbiter nor the table read waits for the other. An
  // item takes the entry of its port in its first cycle in S0 and holds it
  // after that.
  logic [12:0] ack_head_entry;
  logic [12:0] send_head_entry;
  logic        s0_fresh;
  logic        s0_from_ack;
  logic [12:0] s0_entry;
  logic [12:0] s0_held_entry;

  assign ack_lookup_conn  = ack_head[9:2];
  assign send_lookup_conn = send_head[7:0];

  // A close that leaves S0 clears its segment at the same edge as this read
  // is registered, too late for it. The valid bit of a head of the same
  // connection is therefore cleared here. No other segment write can fall
  // while an item waits in S0, because the barrier keeps S0 and S1 empty
  // until the scrub of an open or move has ended.
  always_ff @(posedge clk) begin
    ack_head_entry  <= ack_lookup_entry;
    send_head_entry <= send_lookup_entry;
    if (close_valid && close_conn == ack_lookup_conn) begin
      ack_head_entry[12] <= 1'b0;
    end
    if (close_valid && close_conn == send_lookup_conn) begin
      send_head_entry[12] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    s0_fresh      <= grant;
    s0_held_entry <= s0_entry;
    if (grant) begin
      s0_from_ack <= pick_ack;
    end
  end

  assign s0_entry = !s0_fresh   ? s0_held_entry
                  : s0_from_ack ? ack_head_entry
                  : send_head_entry;

  // Open and move hold every later item until the scrub is done.
  always_ff @(posedge clk) begin
    if (reset) begin
      barrier <= 1'b0;
    end else if (grant && (pick_kind == KIND_OPEN || pick_kind == KIND_MOVE)) begin
      barrier <= 1'b1;
    end else if (barrier_release) begin
      barrier <= 1'b0;
    end
  end

  // ==========================================================================
  // S1: first walk cycle
  // ==========================================================================

  logic       entry_valid;
  logic [7:0] entry_base;
  logic [3:0] entry_size_code;
  logic [2:0] first_start_bank;
  logic [7:0] first_row;
  logic [7:0] first_next_row;

  assign entry_valid     = s0_entry[12];
  assign entry_base      = s0_entry[11:4];
  assign entry_size_code = s0_entry[3:0];

  drs_slot_geometry u_first_geometry (
    .pn         (s0_pn[10:0]),
    .base       (entry_base),
    .size_code  (entry_size_code),
    .start_bank (first_start_bank),
    .row        (first_row),
    .next_row   (first_next_row)
  );

  // A close clears the segment as it enters S1.
  assign close_valid = s0_advance && (s0_kind == KIND_CLOSE);
  assign close_conn  = s0_conn;

  // --------------------------------------------------------------------------
  // S1 registers
  // --------------------------------------------------------------------------

  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [7:0]  s1_conn;
  logic [19:0] s1_time;
  logic        s1_segment_valid;
  logic        s1_first;
  logic [15:0] s1_pn;
  logic [11:0] s1_remaining;
  logic [7:0]  s1_base;
  logic [3:0]  s1_size_code;
  logic [2:0]  s1_start_bank;
  logic [7:0]  s1_row;
  logic [7:0]  s1_next_row;
  logic [15:0] s1_argument;
  logic        s1_walk;
  logic        s1_append;

  // --------------------------------------------------------------------------
  // Next walk cycle of the range in S1
  // --------------------------------------------------------------------------

  logic [15:0] step_pn;
  logic [2:0]  step_start_bank;
  logic [7:0]  step_row;
  logic [7:0]  step_next_row;

  assign step_pn = s1_pn + 16'(LANES);

  drs_slot_geometry u_step_geometry (
    .pn         (step_pn[10:0]),
    .base       (s1_base),
    .size_code  (s1_size_code),
    .start_bank (step_start_bank),
    .row        (step_row),
    .next_row   (step_next_row)
  );

  // --------------------------------------------------------------------------
  // Tag and wrap lane of the walk cycle in S1
  // --------------------------------------------------------------------------

  // The tag holds the packet number bits above the segment index. Lanes at
  // or past the wrap lane (8 when none) run into the next pass of the
  // segment, whose tag is one higher.
  logic [10:0] s1_size_mask;
  logic [10:0] s1_left;
  logic [4:0]  s1_tag;
  logic [3:0]  s1_wrap_lane;

  assign s1_size_mask = (11'd8 << s1_size_code) - 11'd1;
  assign s1_left      = s1_size_mask & ~s1_pn[10:0];
  assign s1_wrap_lane = (s1_left[10:3] != 8'd0) ? 4'd8 : ({1'b0, s1_left[2:0]} + 4'd1);
  assign s1_tag       = 5'(s1_pn[15:3] >> s1_size_code);

  // --------------------------------------------------------------------------
  // Emission into S2
  // --------------------------------------------------------------------------

  logic       s1_last;
  logic [3:0] s1_lane_count;
  logic       s1_stall;
  logic       s1_emit;
  logic       s1_done;
  logic       s1_step;
  logic       s1_to_pipe;
  logic       s1_dropped;
  logic [3:0] append_count;
  logic [7:0] dropped_count;

  assign s1_last       = !s1_walk || (s1_remaining <= WALK_STEP);
  assign s1_lane_count = (s1_remaining >= WALK_STEP) ? 4'(LANES) : s1_remaining[3:0];

  // A walk cycle gives way to a forced write slot. An append waits while
  // eight records are in flight or pending and none can be written now.
  assign s1_stall = (force_write && s1_walk)
                 || (s1_append && (append_count == 4'd8) && !pending_valid);
  assign s1_emit  = s1_valid && !s1_stall;
  assign s1_done  = s1_emit && s1_last;
  assign s1_step  = s1_emit && !s1_last;
  assign s1_free  = !s1_valid || s1_done;

  assign walk_read       = s1_emit && s1_walk;
  assign walk_start_bank = s1_start_bank;
  assign walk_row        = s1_row;
  assign walk_next_row   = s1_next_row;
  assign walk_lane_count = s1_lane_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid  <= 1'b0;
      s1_walk   <= 1'b0;
      s1_append <= 1'b0;
    end else if (s0_advance) begin
      s1_valid  <= 1'b1;
      s1_walk   <= (s0_kind == KIND_RANGE) && entry_valid;
      s1_append <= (s0_kind == KIND_SEND) && entry_valid;
    end else if (s1_done) begin
      s1_valid  <= 1'b0;
      s1_walk   <= 1'b0;
      s1_append <= 1'b0;
    end
  end

  assign slot_valid         = s1_done;
  assign slot_kind          = s1_kind;
  assign slot_conn          = s1_conn;
  assign slot_base          = s1_argument[7:0];
  assign slot_size_code     = s1_argument[11:8];
  assign slot_segment_valid = s1_segment_valid;

  always_ff @(posedge clk) begin
    if (s0_advance) begin
      s1_kind          <= s0_kind;
      s1_conn          <= s0_conn;
      s1_time          <= s0_time;
      s1_segment_valid <= entry_valid;
      s1_first         <= 1'b1;
      s1_pn            <= s0_pn;
      s1_remaining     <= {1'b0, s0_count} + 12'd1;
      s1_base          <= entry_base;
      s1_size_code     <= entry_size_code;
      s1_start_bank    <= first_start_bank;
      s1_row           <= first_row;
      s1_next_row      <= first_next_row;
      s1_argument      <= s0_argument;
    end else if (s1_step) begin
      s1_first         <= 1'b0;
      s1_pn            <= step_pn;
      s1_remaining     <= s1_remaining - WALK_STEP;
      s1_start_bank    <= step_start_bank;
      s1_row           <= step_row;
      s1_next_row      <= step_next_row;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped items and appends in flight
  // --------------------------------------------------------------------------

  // Malformed items, and send events, loss reports and moves on a segment
  // that is not valid, are counted here in slot order.
  assign s1_dropped = s1_done
                   && ((s1_kind == KIND_DROP)
                    || (!s1_segment_valid
                     && (s1_kind == KIND_SEND || s1_kind == KIND_LOSS || s1_kind == KIND_MOVE)));

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= 8'd0;
    end else if (s1_dropped) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // Records that have left S1 and are not yet written to their bank
  always_ff @(posedge clk) begin
    if (reset) begin
      append_count <= 4'd0;
    end else begin
      append_count <= append_count + 4'(s1_emit && s1_append) - 4'(pending_write);
    end
  end

  assign appends_idle = (append_count == 4'd0);

  // --------------------------------------------------------------------------
  // S2 registers
  // --------------------------------------------------------------------------

  // Only slots with work downstream enter the pipeline.
  always_comb begin
    case (s1_kind)
      KIND_RANGE:  s1_to_pipe = 1'b1;
      KIND_SEND:   s1_to_pipe = s1_segment_valid;
      KIND_LOSS:   s1_to_pipe = s1_segment_valid;
      KIND_OPEN:   s1_to_pipe = 1'b1;
      KIND_CLOSE:  s1_to_pipe = s1_segment_valid;
      KIND_INJECT: s1_to_pipe = 1'b1;
      default:     s1_to_pipe = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_emit && s1_to_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_emit) begin
      s2_kind          <= s1_kind;
      s2_conn          <= s1_conn;
      s2_time          <= s1_time;
      s2_segment_valid <= s1_segment_valid;
      s2_first         <= s1_first;
      s2_last          <= s1_last;
      s2_start_bank    <= s1_start_bank;
      s2_lane_count    <= s1_lane_count;
      s2_tag           <= s1_tag;
      s2_wrap_lane     <= s1_wrap_lane;
      case (s1_kind)
        KIND_RANGE: s2_info <= {24'd0, dropped_count};
        KIND_SEND:  s2_info <= {s1_tag, s1_row, s1_start_bank, s1_argument};
        default:    s2_info <= {16'd0, s1_argument};
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  scrub_alone : assert property (@(posedge clk) disable iff (reset !== 1'b0) scrub_active |-> !s1_valid);
  appends_bounded : assert property (@(posedge clk) disable iff (reset !== 1'b0) append_count <= 4'd8);

endmodule

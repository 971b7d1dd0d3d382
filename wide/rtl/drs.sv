// ============================================================================
// drs.sv
// Delivery-rate sampler, top level
// ============================================================================

module drs
  import drs_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         send_valid,
  input  logic [95:0]  send_data,
  output logic         send_ready,

  input  logic         ack_valid,
  input  logic [111:0] ack_data,
  output logic         ack_ready,

  output logic         sample_valid,
  output logic [159:0] sample_data,
  input  logic         sample_ready,

  input  logic [527:0] txbus_in,
  output logic [527:0] txbus_out,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_input;
  logic reset_busy;
  logic reset;

  drs_reset_tree u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_input (reset_input),
    .reset_busy  (reset_busy),
    .reset       (reset)
  );

  // ==========================================================================
  // Slot stream: ports, arbitration, walk
  // ==========================================================================

  logic              credit_available;
  logic              credit_take;
  logic [111:30]     config_item;
  logic              config_ok;
  logic [7:0]        ack_lookup_conn;
  logic [12:0]       ack_lookup_entry;
  logic [7:0]        send_lookup_conn;
  logic [12:0]       send_lookup_entry;
  logic              close_valid;
  logic [7:0]        close_conn;
  logic              slot_valid;
  logic [2:0]        slot_kind;
  logic [7:0]        slot_conn;
  logic [7:0]        slot_base;
  logic [3:0]        slot_size_code;
  logic              slot_segment_valid;
  logic              barrier_release;
  logic              scrub_active;
  logic [7:0]        scrub_row;
  logic              appends_idle;
  logic              force_write;
  logic              pending_valid;
  logic [2:0]        pending_bank;
  logic [7:0]        pending_row;
  logic [127:0]      pending_data;
  logic              pending_write;
  logic              walk_read;
  logic [2:0]        walk_start_bank;
  logic [7:0]        walk_row;
  logic [7:0]        walk_next_row;
  logic [3:0]        walk_lane_count;

  logic              s2_valid;
  logic [2:0]        s2_kind;
  logic [7:0]        s2_conn;
  logic [19:0]       s2_time;
  logic              s2_segment_valid;
  logic              s2_first;
  logic              s2_last;
  logic [2:0]        s2_start_bank;
  logic [3:0]        s2_lane_count;
  logic [4:0]        s2_tag;
  logic [3:0]        s2_wrap_lane;
  logic [INFO_W-1:0] s2_info;

  drs_range_walker #(
    .LANES (LANES)
  ) u_range_walker (
    .clk              (clk),
    .reset            (reset),
    .reset_input      (reset_input),
    .reset_busy       (reset_busy),
    .send_valid       (send_valid),
    .send_data        (send_data),
    .send_ready       (send_ready),
    .ack_valid        (ack_valid),
    .ack_data         (ack_data),
    .ack_ready        (ack_ready),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .config_item      (config_item),
    .config_ok        (config_ok),
    .ack_lookup_conn    (ack_lookup_conn),
    .ack_lookup_entry   (ack_lookup_entry),
    .send_lookup_conn   (send_lookup_conn),
    .send_lookup_entry  (send_lookup_entry),
    .close_valid        (close_valid),
    .close_conn         (close_conn),
    .slot_valid         (slot_valid),
    .slot_kind          (slot_kind),
    .slot_conn          (slot_conn),
    .slot_base          (slot_base),
    .slot_size_code     (slot_size_code),
    .slot_segment_valid (slot_segment_valid),
    .barrier_release  (barrier_release),
    .scrub_active     (scrub_active),
    .appends_idle     (appends_idle),
    .force_write      (force_write),
    .pending_valid    (pending_valid),
    .pending_write    (pending_write),
    .walk_read        (walk_read),
    .walk_start_bank  (walk_start_bank),
    .walk_row         (walk_row),
    .walk_next_row    (walk_next_row),
    .walk_lane_count  (walk_lane_count),
    .s2_valid         (s2_valid),
    .s2_kind          (s2_kind),
    .s2_conn          (s2_conn),
    .s2_time          (s2_time),
    .s2_segment_valid (s2_segment_valid),
    .s2_first         (s2_first),
    .s2_last          (s2_last),
    .s2_start_bank    (s2_start_bank),
    .s2_lane_count    (s2_lane_count),
    .s2_tag           (s2_tag),
    .s2_wrap_lane     (s2_wrap_lane),
    .s2_info          (s2_info)
  );

  // ==========================================================================
  // Configuration and segments
  // ==========================================================================

  logic        segment_write;
  logic [7:0]  segment_write_conn;
  logic [12:0] segment_write_entry;

  drs_config_decoder u_config_decoder (
    .clk                 (clk),
    .reset               (reset),
    .check_item          (config_item),
    .check_ok            (config_ok),
    .close_valid         (close_valid),
    .close_conn          (close_conn),
    .slot_valid          (slot_valid),
    .slot_kind           (slot_kind),
    .slot_conn           (slot_conn),
    .slot_base           (slot_base),
    .slot_size_code      (slot_size_code),
    .slot_segment_valid  (slot_segment_valid),
    .appends_idle        (appends_idle),
    .barrier_release     (barrier_release),
    .scrub_active        (scrub_active),
    .scrub_row           (scrub_row),
    .segment_write       (segment_write),
    .segment_write_conn  (segment_write_conn),
    .segment_write_entry (segment_write_entry)
  );

  drs_segment_table u_segment_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .ack_conn     (ack_lookup_conn),
    .ack_entry    (ack_lookup_entry),
    .send_conn    (send_lookup_conn),
    .send_entry   (send_lookup_entry),
    .write_enable (segment_write),
    .write_conn   (segment_write_conn),
    .write_entry  (segment_write_entry)
  );

  // ==========================================================================
  // Record banks
  // ==========================================================================

  logic [8*128-1:0] bank_row;
  logic [8*7-1:0]   bank_syndrome;
  logic [7:0]       bank_parity;

  drs_bank_arbiter u_bank_arbiter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .walk_read       (walk_read),
    .walk_start_bank (walk_start_bank),
    .walk_row        (walk_row),
    .walk_next_row   (walk_next_row),
    .walk_lane_count (walk_lane_count),
    .scrub_active    (scrub_active),
    .scrub_row       (scrub_row),
    .pending_valid   (pending_valid),
    .pending_bank    (pending_bank),
    .pending_row     (pending_row),
    .pending_data    (pending_data),
    .pending_write   (pending_write),
    .bank_row        (bank_row),
    .bank_syndrome   (bank_syndrome),
    .bank_parity     (bank_parity)
  );

  // ==========================================================================
  // Lanes and reduction
  // ==========================================================================

  logic                 s4_valid;
  logic [2:0]           s4_kind;
  logic [7:0]           s4_conn;
  logic [19:0]          s4_time;
  logic                 s4_segment_valid;
  logic                 s4_first;
  logic                 s4_last;
  logic [INFO_W-1:0]    s4_info;
  logic                 s4_walk;
  logic [LANES-1:0]     s4_retired;
  logic [LANES-1:0]     s4_mismatched;
  logic [LANES-1:0]     s4_corrected;
  logic [LANES-1:0]     s4_uncorrectable;
  logic [LANES*114-1:0] s4_record;

  drs_read_lanes #(
    .LANES (LANES)
  ) u_read_lanes (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .s2_valid         (s2_valid),
    .s2_kind          (s2_kind),
    .s2_conn          (s2_conn),
    .s2_time          (s2_time),
    .s2_segment_valid (s2_segment_valid),
    .s2_first         (s2_first),
    .s2_last          (s2_last),
    .s2_start_bank    (s2_start_bank),
    .s2_lane_count    (s2_lane_count),
    .s2_tag           (s2_tag),
    .s2_wrap_lane     (s2_wrap_lane),
    .s2_info          (s2_info),
    .bank_row         (bank_row),
    .bank_syndrome    (bank_syndrome),
    .bank_parity      (bank_parity),
    .s4_valid         (s4_valid),
    .s4_kind          (s4_kind),
    .s4_conn          (s4_conn),
    .s4_time          (s4_time),
    .s4_segment_valid (s4_segment_valid),
    .s4_first         (s4_first),
    .s4_last          (s4_last),
    .s4_info          (s4_info),
    .s4_walk          (s4_walk),
    .s4_retired       (s4_retired),
    .s4_mismatched    (s4_mismatched),
    .s4_corrected     (s4_corrected),
    .s4_uncorrectable (s4_uncorrectable),
    .s4_record        (s4_record)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic         range_valid;
  logic         range_sideband;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]  range_bytes;
  logic [11:0]  range_retired;
  logic [11:0]  range_mismatched;
  logic [3:0]   range_corrected;
  logic [3:0]   range_uncorrectable;
  logic [3:0]   range_uncorrectable_next;
  logic         range_any;
  logic [113:0] range_newest;

  drs_reduction #(
    .LANES    (LANES),
    .SIDEBAND (1)
  ) u_reduction (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .in_valid           (s4_walk),
    .in_first           (s4_first),
    .lane_retired       (s4_retired),
    .lane_mismatched    (s4_mismatched),
    .lane_corrected     (s4_corrected),
    .lane_uncorrectable (s4_uncorrectable),
    .lane_record        (s4_record),
    .in_sideband        (1'b0),
    .out_valid          (range_valid),
    .out_bytes          (range_bytes),
    .out_retired        (range_retired),
    .out_mismatched     (range_mismatched),
    .out_corrected      (range_corrected),
    .out_uncorrectable  (range_uncorrectable),
    .next_uncorrectable (range_uncorrectable_next),
    .out_any            (range_any),
    .out_newest         (range_newest),
    .out_sideband       (range_sideband)
  );

  // ==========================================================================
  // Connection state, samples and appends
  // ==========================================================================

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

  drs_sample_arith u_sample_arith (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .s4_valid                 (s4_valid),
    .s4_kind                  (s4_kind),
    .s4_conn                  (s4_conn),
    .s4_time                  (s4_time),
    .s4_segment_valid         (s4_segment_valid),
    .s4_last                  (s4_last),
    .s4_info                  (s4_info),
    .range_bytes              (range_bytes),
    .range_retired            (range_retired),
    .range_mismatched         (range_mismatched),
    .range_corrected          (range_corrected),
    .range_uncorrectable      (range_uncorrectable),
    .range_uncorrectable_next (range_uncorrectable_next),
    .range_any                (range_any),
    .range_newest             (range_newest),
    .record_valid             (record_valid),
    .record_data              (record_data),
    .record_bank              (record_bank),
    .record_row               (record_row),
    .inject_valid             (inject_valid),
    .inject_position_a        (inject_position_a),
    .inject_position_b        (inject_position_b),
    .inject_flip_a            (inject_flip_a),
    .inject_flip_b            (inject_flip_b),
    .sample_push              (sample_push),
    .sample_word              (sample_word)
  );

  drs_append u_append (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_bank       (record_bank),
    .record_row        (record_row),
    .inject_valid      (inject_valid),
    .inject_position_a (inject_position_a),
    .inject_position_b (inject_position_b),
    .inject_flip_a     (inject_flip_a),
    .inject_flip_b     (inject_flip_b),
    .pending_valid     (pending_valid),
    .pending_bank      (pending_bank),
    .pending_row       (pending_row),
    .pending_data      (pending_data),
    .pending_write     (pending_write),
    .force_write       (force_write)
  );

  drs_sample_queue #(
    .DEPTH (16)
  ) u_sample_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (sample_push),
    .push_data        (sample_word),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_ready     (sample_ready)
  );

  // ==========================================================================
  // Transmit bus
  // ==========================================================================

  drs_through_bus #(
    .WIDTH (528)
  ) u_through_bus (
    .clk     (clk),
    .bus_in  (txbus_in),
    .bus_out (txbus_out)
  );

endmodule

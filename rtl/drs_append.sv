// ============================================================================
// drs_append.sv
// Record encode, error injection and pending-write queue
// ============================================================================

module drs_append
  import drs_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [119:0] record_data,
  input  logic [2:0]   record_bank,
  input  logic [7:0]   record_row,

  input  logic         inject_valid,
  input  logic [6:0]   inject_position_a,
  input  logic [6:0]   inject_position_b,
  input  logic         inject_flip_a,
  input  logic         inject_flip_b,

  output logic         pending_valid,
  output logic [2:0]   pending_bank,
  output logic [7:0]   pending_row,
  output logic [127:0] pending_data,
  input  logic         pending_write,
  output logic         force_write
);

  localparam int DEPTH = 8;

  // A record that waits this many cycles forces a write slot.
  localparam logic [4:0] AGE_LIMIT = 5'd16;

  // ==========================================================================
  // Encode and one-shot injection
  // ==========================================================================

  logic [127:0] encoded_row;
  logic         armed;
  logic [6:0]   armed_position_a;
  logic [6:0]   armed_position_b;
  logic         armed_flip_a;
  logic         armed_flip_b;
  logic [127:0] flip_mask;
  logic [127:0] stored_row;

  drs_ecc_encode u_encode (
    .data (record_data),
    .row  (encoded_row)
  );

  // A newer inject item replaces the armed one. The next record takes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (inject_valid) begin
      armed <= 1'b1;
    end else if (record_valid) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      armed_position_a <= inject_position_a;
      armed_position_b <= inject_position_b;
      armed_flip_a     <= inject_flip_a;
      armed_flip_b     <= inject_flip_b;
    end
  end

  // Equal positions with both flips set still flip the bit once.
  assign flip_mask  = ((128'd1 << armed_position_a) & {128{armed && armed_flip_a}})
                    | ((128'd1 << armed_position_b) & {128{armed && armed_flip_b}});
  assign stored_row = encoded_row ^ flip_mask;

  // ==========================================================================
  // Pending-write queue
  // ==========================================================================

  // The oldest record waits in a head register, which drives the bank write
  // data with no select in front of the macros. The rest wait in a ring.
  localparam int SPARE = DEPTH - 1;

  logic         push;
  logic         pop;
  logic [4:0]   now;
  logic         head_valid;
  logic [127:0] head_data;
  logic [2:0]   head_bank;
  logic [7:0]   head_row;
  logic [4:0]   head_stamp;
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   spare_count;
  logic         spare_empty;
  logic         head_load;
  logic         from_spare;
  logic         from_push;
  logic         spare_write;
  logic [3:0]   count;
  logic [3:0]   count_next;

  // The ring index has a code past the last entry, which reads as zero.
  logic [127:0] spare_data  [8];
  logic [2:0]   spare_bank  [8];
  logic [7:0]   spare_row   [8];
  logic [4:0]   spare_stamp [8];

  assign spare_data[SPARE]  = '0;
  assign spare_bank[SPARE]  = '0;
  assign spare_row[SPARE]   = '0;
  assign spare_stamp[SPARE] = '0;

  assign push        = record_valid;
  assign pop         = pending_write;
  assign spare_empty = (spare_count == 3'd0);
  assign head_load   = !head_valid || pop;
  assign from_spare  = head_load && !spare_empty;
  assign from_push   = head_load && spare_empty && push;
  assign spare_write = push && !from_push;

  assign count      = {1'b0, spare_count} + 4'(head_valid);
  assign count_next = count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      spare_count   <= 3'd0;
      now           <= 5'd0;
    end else begin
      now <= now + 5'd1;
      if (head_load) begin
        head_valid <= !spare_empty || push;
      end
      if (from_spare) begin
        read_pointer <= (read_pointer == 3'(SPARE - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (spare_write) begin
        write_pointer <= (write_pointer == 3'(SPARE - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      spare_count <= spare_count + 3'(spare_write) - 3'(from_spare);
    end
  end

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < SPARE; e++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [2:0]   bank;
    logic [7:0]   row;
    logic [4:0]   stamp;

    drs_clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_write && (write_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= stored_row;
      bank  <= record_bank;
      row   <= record_row;
      stamp <= now;
    end

    assign spare_data[e]  = data;
    assign spare_bank[e]  = bank;
    assign spare_row[e]   = row;
    assign spare_stamp[e] = stamp;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  // An empty queue holds the scrub row at its head, and the scrub only
  // runs once the queue has drained. The head then serves as the write data
  // of every bank write with no select in front of the macros.
  logic head_clk;
  logic head_scrub;
  logic head_clear;

  assign head_clear = head_load && !from_spare && !from_push && !head_scrub;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_scrub <= 1'b0;
    end else if (from_spare || from_push) begin
      head_scrub <= 1'b0;
    end else if (head_clear) begin
      head_scrub <= 1'b1;
    end
  end

  drs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (from_spare || from_push || head_clear),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (from_spare) begin
      head_data  <= spare_data[read_pointer];
      head_bank  <= spare_bank[read_pointer];
      head_row   <= spare_row[read_pointer];
      head_stamp <= spare_stamp[read_pointer];
    end else if (from_push) begin
      head_data  <= stored_row;
      head_bank  <= record_bank;
      head_row   <= record_row;
      head_stamp <= now;
    end else begin
      head_data  <= SCRUB_ROW;
    end
  end

  assign pending_valid = head_valid;
  assign pending_bank  = head_bank;
  assign pending_row   = head_row;
  assign pending_data  = head_data;

  // --------------------------------------------------------------------------
  // Forced write slot
  // --------------------------------------------------------------------------

  // The request is registered from the state after the edge, so it drops
  // as soon as the old head is written.
  logic [4:0] head_stamp_next;
  logic [4:0] age_next;

  assign head_stamp_next = from_spare ? spare_stamp[read_pointer]
                         : from_push  ? now
                         : head_stamp;
  assign age_next        = now + 5'd1 - head_stamp_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      force_write <= 1'b0;
    end else begin
      force_write <= (count_next == 4'(DEPTH))
                  || ((count_next != 4'd0) && (age_next >= AGE_LIMIT));
    end
  end

  queue_bounded : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(spare_write && !from_spare && spare_count == 3'(SPARE)));

endmodule

// ============================================================================
// drs_sample_queue.sv
// Output queue of rate samples with credits
// ============================================================================

module drs_sample_queue #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [159:0] push_data,
  input  logic         credit_take,
  output logic         credit_available,
  output logic         sample_valid,
  output logic [159:0] sample_data,
  input  logic         sample_ready
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  function automatic int width_for(input int values);
    int width;
    width = 1;
    for (int limit = 2; limit < values; limit = limit * 2) begin
      width = width + 1;
    end
    return width;
  endfunction

  // The head and the next register are two of the DEPTH entries, and the
  // rest wait in a ring behind them.
  localparam int RING          = DEPTH - 2;
  localparam int POINTER_WIDTH = width_for(RING);
  localparam int COUNT_WIDTH   = width_for(RING + 1);
  localparam int CREDIT_WIDTH  = width_for(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  logic                     next_valid;
  logic [159:0]             next_data;
  logic [COUNT_WIDTH-1:0]   ring_count;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     ring_empty;
  logic                     pop;
  logic                     head_load;
  logic                     next_load;

  // sample_ready arrives late, so it only enables the head and next loads
  // and picks between two ready-made states of the ring. The words that
  // are loaded come from registered state alone.
  assign ring_empty = ring_count == '0;
  assign pop        = sample_valid && sample_ready;
  assign head_load  = !sample_valid || sample_ready;
  assign next_load  = pop || !next_valid;

  // Ring state with and without a pop
  logic [POINTER_WIDTH-1:0] read_advanced;
  logic [POINTER_WIDTH-1:0] write_advanced;
  logic [POINTER_WIDTH-1:0] read_if_pop;
  logic [POINTER_WIDTH-1:0] write_if_pop;
  logic [POINTER_WIDTH-1:0] write_if_hold;
  logic [COUNT_WIDTH-1:0]   count_if_pop;
  logic [COUNT_WIDTH-1:0]   count_if_hold;
  logic                     push_if_pop;
  logic                     push_if_hold;

  assign read_advanced  = (read_pointer == POINTER_WIDTH'(RING - 1)) ? '0 : read_pointer + 1'b1;
  assign write_advanced = (write_pointer == POINTER_WIDTH'(RING - 1)) ? '0 : write_pointer + 1'b1;

  // A pop moves the oldest ring entry into the next register, and a push
  // then joins the ring only behind other entries.
  assign push_if_pop  = push && !ring_empty;
  assign read_if_pop  = ring_empty ? read_pointer : read_advanced;
  assign write_if_pop = push_if_pop ? write_advanced : write_pointer;
  assign count_if_pop = ring_empty ? ring_count : ring_count - COUNT_WIDTH'(!push);

  assign push_if_hold  = push && (!ring_empty || next_valid);
  assign write_if_hold = push_if_hold ? write_advanced : write_pointer;
  assign count_if_hold = ring_count + COUNT_WIDTH'(push_if_hold);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      ring_count    <= '0;
    end else if (pop) begin
      read_pointer  <= read_if_pop;
      write_pointer <= write_if_pop;
      ring_count    <= count_if_pop;
    end else begin
      write_pointer <= write_if_hold;
      ring_count    <= count_if_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  logic [159:0] ring [RING];
  logic [159:0] ring_head;

  // Every push is written at the write pointer, whether the ring keeps it or
  // not, so that the entry enables do not wait for sample_ready. The entry
  // there is free, because the credits never let a push find the queue full.
  for (genvar e = 0; e < RING; e++) begin : gen_entry
    logic         entry_clk;
    logic [159:0] data;

    drs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign ring[e] = data;
  end

  // The read is an AND-OR over the RING entries, because the pointer never
  // reaches the unused codes of its width.
  always_comb begin
    ring_head = '0;
    for (int index = 0; index < RING; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        ring_head = ring[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= !ring_empty || (next_valid && push);
    end else if (!next_valid) begin
      next_valid <= sample_valid && push;
    end
  end

  // A ring that is not empty implies a full next register, so the word can
  // be chosen without the pop. The load goes through a clock gate, which
  // keeps sample_ready off the 160 data enables of this register.
  logic next_clk;

  drs_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= ring_empty ? push_data : ring_head;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else if (head_load) begin
      sample_valid <= next_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      sample_data <= next_valid ? next_data : push_data;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [CREDIT_WIDTH-1:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_WIDTH'(DEPTH);
    end else if (pop && !credit_take) begin
      credits <= credits + 1'b1;
    end else if (credit_take && !pop) begin
      credits <= credits - 1'b1;
    end
  end

  assign credit_available = credits != '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  ring_no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(push_if_hold && !pop && ring_count == COUNT_WIDTH'(RING)));
  next_behind_head : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    next_valid |-> sample_valid);
  ring_behind_next : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !ring_empty |-> next_valid);
  credit_no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(credit_take && !pop && credits == '0));

endmodule

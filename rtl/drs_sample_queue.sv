// ============================================================================
// drs_sample_queue.sv
// Output queue of rate samples with credits
// ============================================================================

module drs_sample_queue #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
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

  // The head register is one of the DEPTH entries, and the rest wait in a
  // ring behind it.
  localparam int SPARE         = DEPTH - 1;
  localparam int POINTER_WIDTH = width_for(SPARE);
  localparam int COUNT_WIDTH   = width_for(SPARE + 1);
  localparam int CREDIT_WIDTH  = width_for(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Head control
  // --------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0]   spare_count;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     spare_empty;
  logic                     pop;
  logic                     head_load;
  logic                     from_spare;
  logic                     from_push;
  logic                     spare_write;

  assign spare_empty = spare_count == '0;
  assign pop         = sample_valid && sample_ready;
  assign head_load   = !sample_valid || sample_ready;
  assign from_spare  = head_load && !spare_empty;
  assign from_push   = head_load && spare_empty && push;
  assign spare_write = push && !from_push;

  // --------------------------------------------------------------------------
  // Ring behind the head
  // --------------------------------------------------------------------------

  logic [159:0] spare [SPARE];
  logic [159:0] spare_head;

  always_ff @(posedge clk) begin
    if (spare_write) begin
      spare[write_pointer] <= push_data;
    end
  end

  // The read is an AND-OR over the SPARE entries, because the pointer never
  // reaches the unused code of its width.
  always_comb begin
    spare_head = '0;
    for (int index = 0; index < SPARE; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        spare_head = spare[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      spare_count   <= '0;
    end else begin
      if (from_spare) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(SPARE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (spare_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SPARE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (spare_write && !from_spare) begin
        spare_count <= spare_count + 1'b1;
      end else if (from_spare && !spare_write) begin
        spare_count <= spare_count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else if (head_load) begin
      sample_valid <= !spare_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (from_spare) begin
      sample_data <= spare_head;
    end else if (from_push) begin
      sample_data <= push_data;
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

  spare_no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(spare_write && !from_spare && spare_count == COUNT_WIDTH'(SPARE)));
  credit_no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(credit_take && !pop && credits == '0));

endmodule

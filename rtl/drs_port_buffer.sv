// ============================================================================
// drs_port_buffer.sv
// Two-entry input port register with registered ready
// ============================================================================

module drs_port_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_input,
  input  logic             reset_busy,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             in_accept,
  input  logic [2:0]       order_stamp,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       head_stamp,
  input  logic             head_pop
);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // Both entries are loaded from the pins, so either is a port register. The
  // ready register allows one more item whenever at most one is held after
  // the edge, which keeps one transfer per cycle while the head drains.
  logic             ready_q;
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic [2:0]       tail_stamp;
  logic             head_take;
  logic             head_from_tail;
  logic             tail_take;

  // Ready leaves straight from its register. A reset at the pin clears it
  // at the same edge as the reset port register.
  assign in_ready  = ready_q;
  assign in_accept = in_valid && in_ready;

  // --------------------------------------------------------------------------
  // Entry control
  // --------------------------------------------------------------------------

  // The entry that the next item would fill samples the pins every cycle,
  // so in_valid reaches the valid bits alone and not the wide load enables.
  // No item arrives while the tail is full, because ready is then low.
  assign head_from_tail = head_pop && tail_valid;
  assign head_take      = !head_valid || (head_pop && !tail_valid);
  assign tail_take      = head_valid && !head_pop && !tail_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      head_valid <= head_from_tail || (head_take ? in_accept : head_valid);
      tail_valid <= !head_from_tail && (tail_take ? in_accept : tail_valid);
      ready_q    <= !reset_input && !reset_busy && (head_from_tail || !(tail_take ? in_accept : tail_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data  <= tail_data;
      head_stamp <= tail_stamp;
    end else if (head_take) begin
      head_data  <= in_data;
      head_stamp <= order_stamp;
    end
    if (tail_take) begin
      tail_data  <= in_data;
      tail_stamp <= order_stamp;
    end
  end

endmodule

// ============================================================================
// drs_reset_tree.sv
// Port capture and registered distribution of the reset
// ============================================================================

module drs_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic reset_input,
  output logic reset_busy,
  output logic reset
);

  logic       reset_port;
  logic [1:0] reset_tree;

  // Next value of the port register, also taken by the ready registers
  assign reset_input = !rst_n;

  always_ff @(posedge clk) begin
    reset_port    <= reset_input;
    reset_tree[0] <= reset_port;
    reset_tree[1] <= reset_tree[0];
  end

  // Every reset register clears on the last stage. The handshake registers
  // also watch the earlier stages, so that no item is taken while the reset
  // is still on its way.
  assign reset      = reset_tree[1];
  assign reset_busy = reset_port || reset_tree[0] || reset_tree[1];

endmodule

// ============================================================================
// drs_through_bus.sv
// Two register stages of the transmit bus
// ============================================================================

module drs_through_bus #(
  parameter int WIDTH = 528
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= bus_in;
    stage2 <= stage1;
  end

  assign bus_out = stage2;

endmodule

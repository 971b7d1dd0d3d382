// ============================================================================
// drs_segment_table.sv
// Segment of each connection, 256 entries in flops
// ============================================================================

module drs_segment_table (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  ack_conn,
  output logic [12:0] ack_entry,
  input  logic [7:0]  send_conn,
  output logic [12:0] send_entry,
  input  logic        write_enable,
  input  logic [7:0]  write_conn,
  input  logic [12:0] write_entry
);

  // Entry {valid, base, size code}. Only the valid bits are reset.
  logic [255:0] valid;
  logic [11:0]  placement [256];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (write_enable) begin
      valid[write_conn] <= write_entry[12];
    end
  end

  // A close writes the valid bit alone.
  always_ff @(posedge clk) begin
    if (write_enable && write_entry[12]) begin
      placement[write_conn] <= write_entry[11:0];
    end
  end

  // One read for each port head
  assign ack_entry  = {valid[ack_conn], placement[ack_conn]};
  assign send_entry = {valid[send_conn], placement[send_conn]};

endmodule

// ============================================================================
// drs_segment_table.sv
// Segment of each connection, 256 entries in flops
// ============================================================================

module drs_segment_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  ack_conn,
  output logic [12:0] ack_entry,
  input  logic [7:0]  send_conn,
  output logic [12:0] send_entry,
  input  logic        write_enable,
  input  logic [7:0]  write_conn,
  input  logic [12:0] write_entry
);

  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = 256 / GROUPS;

  // Entry {valid, base, size code}. Only the valid bits are reset.
  logic [255:0] valid;
  logic [11:0]  placement [256];

  // --------------------------------------------------------------------------
  // Groups of 16 entries
  // --------------------------------------------------------------------------

  // The table changes only on open, move and close, so each group of
  // entries is clocked only when it is written. Reset clears the valid bits
  // through the same clock, so reset opens every gate.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic                   group_write;
    logic                   group_clk;
    logic [GROUP_SIZE-1:0]  group_valid;
    logic [11:0]            group_placement [GROUP_SIZE];
    logic [3:0]             entry;

    assign group_write = write_enable && (write_conn[7:4] == 4'(g));
    assign entry       = write_conn[3:0];

    drs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        group_valid <= '0;
      end else if (group_write) begin
        group_valid[entry] <= write_entry[12];
      end
    end

    // A close writes the valid bit alone.
    always_ff @(posedge group_clk) begin
      if (group_write && write_entry[12]) begin
        group_placement[entry] <= write_entry[11:0];
      end
    end

    assign valid[g*GROUP_SIZE +: GROUP_SIZE] = group_valid;
    for (genvar i = 0; i < GROUP_SIZE; i++) begin : gen_entry
      assign placement[g*GROUP_SIZE + i] = group_placement[i];
    end
  end

  // One read for each port head
  assign ack_entry  = {valid[ack_conn], placement[ack_conn]};
  assign send_entry = {valid[send_conn], placement[send_conn]};

endmodule

// ============================================================================
// drs_bank_arbiter.sv
// Record bank commands and bank read registers
// ============================================================================

module drs_bank_arbiter (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             walk_read,
  input  logic [2:0]       walk_start_bank,
  input  logic [7:0]       walk_row,
  input  logic [7:0]       walk_next_row,
  input  logic [3:0]       walk_lane_count,

  input  logic             scrub_active,
  input  logic [7:0]       scrub_row,

  input  logic             pending_valid,
  input  logic [2:0]       pending_bank,
  input  logic [7:0]       pending_row,
  input  logic [127:0]     pending_data,
  output logic             pending_write,

  output logic [8*128-1:0] bank_row,
  output logic [8*7-1:0]   bank_syndrome,
  output logic [7:0]       bank_parity
);

  // ==========================================================================
  // S2: bank commands
  // ==========================================================================

  logic [7:0]   read_enable;
  logic [7:0]   write_enable;
  logic [7:0]   bank_address [8];
  logic [127:0] write_data;
  logic [2:0]   pending_lane;
  logic         pending_busy;
  logic         pending_free;

  // Lane j of a walk cycle reads bank (start + j) mod 8. Banks below the
  // start bank hold the lanes past the row boundary.
  for (genvar b = 0; b < 8; b++) begin : gen_command
    logic [2:0] lane;
    logic       row_crossed;

    assign lane            = 3'(b) - walk_start_bank;
    assign row_crossed     = ({1'b0, walk_start_bank} + {1'b0, lane}) > 4'd7;
    assign read_enable[b]  = walk_read && ({1'b0, lane} < walk_lane_count);
    assign bank_address[b] = scrub_active ? scrub_row
                           : read_enable[b] ? (row_crossed ? walk_next_row : walk_row)
                           : pending_row;
  end

  // The oldest pending record takes its bank whenever this slot leaves it
  // idle. A scrub slot owns every bank.
  assign pending_lane  = pending_bank - walk_start_bank;
  assign pending_busy  = walk_read && ({1'b0, pending_lane} < walk_lane_count);
  assign pending_free  = !scrub_active && !pending_busy;
  assign pending_write = pending_valid && pending_free;

  for (genvar b = 0; b < 8; b++) begin : gen_write
    assign write_enable[b] = scrub_active || (pending_write && (pending_bank == 3'(b)));
  end

  // The pending head holds the scrub row while the scrub runs.
  assign write_data = pending_data;

  // ==========================================================================
  // Banks and S3 read registers
  // ==========================================================================

  logic [7:0] s2_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_read <= 8'd0;
    end else begin
      s2_read <= read_enable;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic         macro_enable;
    logic         macro_clk;
    logic [127:0] read_row;
    logic [6:0]   read_syndrome;
    logic         read_parity;
    logic         gated_clk;
    logic [127:0] s3_row;
    logic [6:0]   s3_syndrome;
    logic         s3_parity;

    assign macro_enable = read_enable[b] || write_enable[b];

    // The macro view charges the clock pin on every edge, enabled or not, so
    // each bank's macro is clocked only in cycles that access it.
    drs_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (macro_enable),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    drs_sram_256x128 u_sram (
      .clk        (macro_clk),
      .enable     (macro_enable),
      .write      (write_enable[b]),
      .address    (bank_address[b]),
      .write_data (write_data),
      .read_data  (read_row)
    );

    drs_ecc_syndrome u_syndrome (
      .row      (read_row),
      .syndrome (read_syndrome),
      .parity   (read_parity)
    );

    drs_clock_gate u_gate (
      .clk         (clk),
      .enable      (s2_read[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      s3_row      <= read_row;
      s3_syndrome <= read_syndrome;
      s3_parity   <= read_parity;
    end

    assign bank_row[b*128 +: 128]  = s3_row;
    assign bank_syndrome[b*7 +: 7] = s3_syndrome;
    assign bank_parity[b]          = s3_parity;

    single_port : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_enable[b] && write_enable[b]));
  end

endmodule

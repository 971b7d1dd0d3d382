// ============================================================================
// drs_conn_state.sv
// One-read one-write connection state from two copies
// ============================================================================

module drs_conn_state (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [7:0]   read_conn,
  output logic [127:0] read_word,
  input  logic         write_enable,
  input  logic [7:0]   write_conn,
  input  logic [127:0] write_word
);

  // --------------------------------------------------------------------------
  // Location table
  // --------------------------------------------------------------------------

  // Entry c names the copy that holds the newest word of connection c.
  logic [255:0] location;
  logic         read_copy;
  logic         write_copy;

  // A write takes the copy that the same-edge read leaves free, or copy 0.
  assign read_copy  = location[read_conn];
  assign write_copy = read_enable && !read_copy;

  // Each group of 16 entries is clocked when one of them is written. Reset
  // clears the table through the same clock, so reset opens every gate.
  for (genvar g = 0; g < 16; g++) begin : gen_location
    logic        group_write;
    logic        group_clk;
    logic [15:0] group_location;

    assign group_write = write_enable && (write_conn[7:4] == 4'(g));

    drs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        group_location <= '0;
      end else if (group_write) begin
        group_location[write_conn[3:0]] <= write_copy;
      end
    end

    assign location[g*16 +: 16] = group_location;
  end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic       copy0_read;
  logic       copy0_write;
  logic       copy1_read;
  logic       copy1_write;
  logic [7:0] copy0_address;
  logic [7:0] copy1_address;

  assign copy0_read    = read_enable && !read_copy;
  assign copy1_read    = read_enable && read_copy;
  assign copy0_write   = write_enable && !write_copy;
  assign copy1_write   = write_enable && write_copy;
  assign copy0_address = copy0_write ? write_conn : read_conn;
  assign copy1_address = copy1_write ? write_conn : read_conn;

  logic [127:0] copy0_word;
  logic [127:0] copy1_word;

  drs_sram_256x128 u_copy0 (
    .clk        (clk),
    .enable     (copy0_read || copy0_write),
    .write      (copy0_write),
    .address    (copy0_address),
    .write_data (write_word),
    .read_data  (copy0_word)
  );

  drs_sram_256x128 u_copy1 (
    .clk        (clk),
    .enable     (copy1_read || copy1_write),
    .write      (copy1_write),
    .address    (copy1_address),
    .write_data (write_word),
    .read_data  (copy1_word)
  );

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  logic read_select;

  always_ff @(posedge clk) begin
    read_select <= read_copy;
  end

  assign read_word = read_select ? copy1_word : copy0_word;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  copy0_single_port : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(copy0_read && copy0_write));
  copy1_single_port : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(copy1_read && copy1_write));

endmodule

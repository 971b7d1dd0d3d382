// ============================================================================
// drs_conn_state.sv
// One-read one-write connection state from two copies
// ============================================================================

module drs_conn_state (
  input  logic         clk,
  input  logic         reset,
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

  always_ff @(posedge clk) begin
    if (reset) begin
      location <= '0;
    end else if (write_enable) begin
      location[write_conn] <= write_copy;
    end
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

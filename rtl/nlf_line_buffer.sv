// Three-row line buffer of one layer input, one pixel word an address.
module nlf_line_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  rd_addr,       // slot in 7:6, column in 5:0
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rdata,         // the cycle after the read

  // ACCESSES OF THE NEXT CYCLE
  input  logic        rd_valid_next,
  input  logic        wr_valid_next
);

  // The schedule keeps reads and writes apart. A write wins if they ever meet.
  nlf_sram_256x64 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable_next (rd_valid_next | wr_valid_next),
    .write       (wr_valid),
    .addr        (wr_valid ? wr_addr : rd_addr),
    .wdata       (wr_data),
    .rdata       (rdata)
  );

endmodule

// Three-row line buffer of one layer input, one pixel word an address.
module nlf_line_buffer (
  input  logic        clk,
  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,       // slot in 7:6, column in 5:0
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rdata
);

  // The schedule keeps reads and writes apart. A write wins if they ever meet.
  nlf_sram_256x64 u_sram (
    .clk    (clk),
    .enable (rd_valid | wr_valid),
    .write  (wr_valid),
    .addr   (wr_valid ? wr_addr : rd_addr),
    .wdata  (wr_data),
    .rdata  (rdata)
  );

endmodule

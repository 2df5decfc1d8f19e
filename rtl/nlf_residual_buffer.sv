// Residual double buffer: both heads of four pixels a word.
module nlf_residual_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic        wr_buffer,
  input  logic [7:0]  wr_addr,        // row in 7:3, four-pixel group in 2:0
  input  logic [63:0] wr_data,        // pixel p head h in 16 p + 8 h
  input  logic        rd_buffer,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rdata,          // the cycle after the read

  // ACCESSES OF THE NEXT CYCLE
  input  logic        wr_valid_next,
  input  logic        wr_buffer_next,
  input  logic        rd_valid_next,
  input  logic        rd_buffer_next
);

  logic [63:0] macro_rdata [2];
  logic        rd_buffer_q;

  always_ff @(posedge clk) begin
    rd_buffer_q <= rd_buffer;
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    logic write_here;
    logic write_next;
    logic read_next;

    assign write_here = wr_valid && wr_buffer == 1'(b);

    // chip enable one cycle ahead
    assign write_next = wr_valid_next && wr_buffer_next == 1'(b);
    assign read_next = rd_valid_next && rd_buffer_next == 1'(b);

    nlf_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable_next (write_next | read_next),
      .write       (write_here),
      .addr        (write_here ? wr_addr : rd_addr),
      .wdata       (wr_data),
      .rdata       (macro_rdata[b])
    );
  end

  assign rdata = macro_rdata[rd_buffer_q];

endmodule

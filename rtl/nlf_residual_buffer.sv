// Residual double buffer: both heads of four pixels a word.
module nlf_residual_buffer (
  input  logic        clk,
  input  logic        wr_valid,
  input  logic        wr_buffer,
  input  logic [7:0]  wr_addr,       // row in 7:3, four-pixel group in 2:0
  input  logic [63:0] wr_data,       // pixel p head h in 16 p + 8 h
  input  logic        rd_valid,
  input  logic        rd_buffer,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rdata          // the cycle after rd_valid
);

  logic [63:0] macro_rdata [2];
  logic        rd_buffer_q;

  always_ff @(posedge clk) begin
    rd_buffer_q <= rd_buffer;
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    logic write_here;
    logic read_here;

    assign write_here = wr_valid && wr_buffer == 1'(b);
    assign read_here = rd_valid && rd_buffer == 1'(b);

    nlf_sram_256x64 u_sram (
      .clk    (clk),
      .enable (write_here | read_here),
      .write  (write_here),
      .addr   (write_here ? wr_addr : rd_addr),
      .wdata  (wr_data),
      .rdata  (macro_rdata[b])
    );
  end

  assign rdata = macro_rdata[rd_buffer_q];

endmodule

// Input double buffer: recon and source words of two blocks.
module nlf_input_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic        wr_buffer,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        compute_valid,
  input  logic        compute_buffer,
  input  logic [8:0]  compute_addr,
  output logic [63:0] compute_rdata,  // the cycle after compute_valid
  input  logic        output_buffer,
  input  logic [8:0]  output_addr,
  output logic [63:0] output_rdata,   // the cycle after the read

  // ACCESSES OF THE NEXT CYCLE
  input  logic        wr_valid_next,
  input  logic [1:0]  wr_macro_next,  // {wr_buffer, wr_addr[8]}
  input  logic        compute_valid_next,
  input  logic [1:0]  compute_macro_next,
  input  logic        output_valid_next,
  input  logic [1:0]  output_macro_next
);

  logic [63:0] macro_rdata [4];
  logic [1:0]  compute_macro;
  logic [1:0]  output_macro;

  always_ff @(posedge clk) begin
    compute_macro <= {compute_buffer, compute_addr[8]};
    output_macro <= {output_buffer, output_addr[8]};
  end

  // MACROS
  // Buffer b is macros 2 b and 2 b + 1, word a in macro a[8]. The distributor and
  // the schedule never meet on one macro. The write wins, then compute.
  for (genvar m = 0; m < 4; m++) begin : gen_macro
    logic       write_here;
    logic       compute_here;
    logic       write_next;
    logic       compute_next;
    logic       output_next;
    logic [7:0] addr;

    assign write_here = wr_valid && {wr_buffer, wr_addr[8]} == 2'(m);
    assign compute_here = compute_valid && {compute_buffer, compute_addr[8]} == 2'(m);

    // chip enable one cycle ahead
    assign write_next = wr_valid_next && wr_macro_next == 2'(m);
    assign compute_next = compute_valid_next && compute_macro_next == 2'(m);
    assign output_next = output_valid_next && output_macro_next == 2'(m);

    always_comb begin
      if (write_here)
        addr = wr_addr[7:0];
      else if (compute_here)
        addr = compute_addr[7:0];
      else
        addr = output_addr[7:0];
    end

    nlf_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable_next (write_next | compute_next | output_next),
      .write       (write_here),
      .addr        (addr),
      .wdata       (wr_data),
      .rdata       (macro_rdata[m])
    );
  end

  assign compute_rdata = macro_rdata[compute_macro];
  assign output_rdata = macro_rdata[output_macro];

endmodule

// Single-port 256 x 64 SRAM behind the project's own pin names, clocked only when enabled.
module nlf_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,  // scan_en
  input  logic        enable_next,  // chip enable of the next cycle
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata     // valid the cycle after a read
);

  // CHIP ENABLE
  // The enable is decoded a cycle early and registered here, so that the
  // same flop drives the macro's chip enable and the gate with no logic
  // between. The flop holds the complement because the kit's flops have only
  // an inverted output, which then is the enable itself.
  logic enable_n;
  logic enable;
  logic macro_clk;

  always_ff @(posedge clk) begin
    enable_n <= !enable_next;
  end

  assign enable = !enable_n;

  nlf_sram_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // MACRO
  // The macro keeps its read data while its clock is stopped.
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

// Clock gate of one SRAM macro, open in the cycles of its chip enable.
module nlf_sram_clock_gate (
  input  logic clk,
  input  logic enable,         // chip enable of this cycle, straight from its register
  input  logic test_enable,    // scan_en
  output logic gated_clk
);

  // No reset term: a macro holds no state that a reset must clear, and the
  // enable must reach the gate from its register with no logic between.
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

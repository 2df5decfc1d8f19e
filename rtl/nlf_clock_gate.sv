// Clock gate that opens for its enable, its domain's reset or scan shift.
module nlf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,          // synchronous reset of the domain, active high
  input  logic test_enable,    // scan_en
  output logic gated_clk
);

  // The kit's flops reset through D, so the gate must open while reset is held.
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

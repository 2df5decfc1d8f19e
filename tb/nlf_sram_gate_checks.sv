`timescale 1ns/1ps

package nlf_sram_gate_pkg;

  localparam int PRINT_LIMIT = 4;   // lines a macro prints
  localparam int TOTAL_LIMIT = 16;  // lines all macros print

  int     macros = 0;
  int     weight_macros = 0;
  longint checked = 0;              // macro-cycles judged
  longint pulses = 0;
  longint quiet = 0;                // of those, in a quiet core
  int     faults = 0;
  int     gates = 0;
  int     gates_shifting = 0;       // clock gates with SE not at 0
  bit     shifting = 1'b0;

endpackage

// GATED MACRO CLOCK
module nlf_macro_clock_check #(
  parameter bit RING_WRITES = 1'b0  // a weight macro, which ring writes reach in a quiet core
) (
  input logic clock,
  input logic enable,
  input logic write
);
  import nlf_sram_gate_pkg::*;

  string place;
  int    own_faults = 0;
  int    edge_pulses = 0;
  bit    sampled = 1'b0;
  logic  enable_before;             // ce_in in the low phase ahead of the rising edge

  initial begin
    place = $sformatf("%m");
    for (int i = place.len() - 1; i > 0; i--)
      if (place[i] == ".") begin
        place = place.substr(0, i - 1);
        break;
      end
    macros++;
    if (RING_WRITES)
      weight_macros++;
  end

  function automatic void fault(string message);
    faults++;
    own_faults++;
    if (own_faults <= PRINT_LIMIT && faults <= TOTAL_LIMIT)
      $error("%s: %s (cycle %0d)", place, message, nlf_tb.cycle);
  endfunction

  always @(posedge clock)
    edge_pulses++;

  // ce_in moves only at the rising edge of clk, from its register, so its value
  // at the falling edge is the one that the gate latch and the macro take at the
  // next rising edge. Every pulse falls between two falling edges and is judged
  // once, against the value taken at the first of them.
  always @(negedge nlf_tb.clk) begin
    if (sampled && nlf_tb.core_reset_seen && !shifting) begin
      if (enable_before === 1'b0 || enable_before === 1'b1) begin
        checked++;
        pulses += edge_pulses;
        if (edge_pulses != int'(enable_before))
          fault($sformatf("macro clock pulsed %0d times with ce_in %b", edge_pulses, enable_before));
      end

      if (!nlf_tb.core_in_reset) begin
        if (enable !== 1'b0 && enable !== 1'b1)
          fault($sformatf("ce_in is %b outside reset", enable));
        else if (nlf_tb.core_quiet) begin
          quiet++;
          if (enable && !(RING_WRITES && write === 1'b1))
            fault("ce_in is high with no block in flight");
        end
      end
    end
    edge_pulses = 0;
    enable_before = enable;
    sampled = 1'b1;
  end
endmodule

// SCAN SHIFT
// Every clock gate takes scan_en on SE, which opens it whatever its enable.
// Shift is taken only when all gates see it, so that a fault on one SE pin
// cannot switch the checks off.
module nlf_scan_shift_watch (
  input logic shift
);
  import nlf_sram_gate_pkg::*;

  bit open = 1'b0;

  initial
    gates++;

  always @(shift) begin
    if ((shift !== 1'b0) != open) begin
      open = !open;
      gates_shifting += open ? 1 : -1;
      shifting = gates_shifting == gates;
    end
  end
endmodule

// SUMMARY
module nlf_sram_gate_report;
  import nlf_sram_gate_pkg::*;

  final begin
    $display("gated macros: %0d bound (%0d weight), %0d macro-cycles checked, %0d clock pulses, %0d in a quiet core, %0d faults",
             macros, weight_macros, checked, pulses, quiet, faults);
    if (macros == 0 || checked == 0)
      $error("gated macros: no macro clock edge was checked");
  end
endmodule

bind fakeram_256x64 nlf_macro_clock_check u_clock_check (.clock(clk), .enable(ce_in), .write(we_in));
bind fakeram7_64x256 nlf_macro_clock_check #(.RING_WRITES(1'b1)) u_clock_check (.clock(clk), .enable(ce_in), .write(we_in));
bind ICGx1_ASAP7_75t_R nlf_scan_shift_watch u_scan_shift_watch (.shift(SE));
bind nlf_tb nlf_sram_gate_report u_sram_gate_report ();

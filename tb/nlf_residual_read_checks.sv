`timescale 1ns/1ps

// RESIDUAL READS
// The output port reads each residual word at most once for each time that the
// layers write it (Izoard-NLF architecture, engine residuals: one double buffer,
// written by the heads and read by the output port's requests). A residual
// macro that reads a word twice with no write between has been enabled for a
// read that no request asked for: the read data then reaches no port, and only
// the macro's power shows it. The check is bound to the macro model, since the
// RTL that sign-off simulates for mutants is flattened down to macros and
// cells; the residual macros are told from the other 256x64 macros by the
// instance name, which flattening keeps.

package nlf_residual_read_pkg;

  localparam int PRINT_LIMIT = 8;   // lines all macros print

  int     macros = 0;               // residual macros bound
  longint writes = 0;
  longint reads = 0;
  int     faults = 0;

endpackage

module nlf_residual_read_check (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [7:0] addr
);
  import nlf_residual_read_pkg::*;

  string place;
  bit    residual;
  bit    fresh [256];               // written since its last read

  initial begin
    place = $sformatf("%m");
    residual = nlf_power_pkg::holds(place, "u_residual_buffer");
    if (residual)
      macros++;
    foreach (fresh[a])
      fresh[a] = 1'b0;
  end

  function automatic void fault(string message);
    faults++;
    if (faults <= PRINT_LIMIT)
      $error("%s: %s (cycle %0d)", place, message, nlf_tb.cycle);
  endfunction

  // The macro clock pulses only in the cycles of its chip enable; the enable
  // is judged too, so that the check does not rest on the gate.
  always @(posedge clock) begin
    if (residual && enable === 1'b1 && nlf_tb.core_reset_seen && !nlf_tb.core_in_reset) begin
      if (write !== 1'b0 && write !== 1'b1 || $isunknown(addr))
        fault($sformatf("access with write %b at address %h", write, addr));
      else if (write) begin
        writes++;
        fresh[addr] = 1'b1;
      end else begin
        reads++;
        if (!fresh[addr])
          fault($sformatf("word %0d read again with no write since its last read", addr));
        fresh[addr] = 1'b0;
      end
    end
  end
endmodule

module nlf_residual_read_report;
  import nlf_residual_read_pkg::*;

  final begin
    $display("residual reads: %0d macros bound, %0d writes, %0d reads, %0d faults",
             macros, writes, reads, faults);
    if (macros == 0 || reads == 0)
      $error("residual reads: no residual macro read was checked");
  end
endmodule

bind fakeram_256x64 nlf_residual_read_check u_residual_read_check (
  .clock(clk), .enable(ce_in), .write(we_in), .addr(addr_in));
bind nlf_tb nlf_residual_read_report u_residual_read_report ();

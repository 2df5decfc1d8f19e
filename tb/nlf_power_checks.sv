`timescale 1ns/1ps

package nlf_power_pkg;

  // gated cycles since the last block out
  longint gated_dist = 0;
  longint gated_engines = 0;
  longint open_engines = 0;
  int     engine_gates = 0;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// DISTRIBUTOR AND ENGINE CLOCK GATES
module nlf_gate_check (
  input logic clock,
  input logic enable
);
  import nlf_power_pkg::*;

  string place;
  bit    checked;
  bit    in_engine;
  int    faults = 0;

  // Instance names decide, since the cells are the same everywhere and keep
  // their names in a flattened netlist.
  initial begin
    place = $sformatf("%m");
    in_engine = holds(place, "u_engine");
    checked = in_engine || holds(place, "u_in_dist");
    if (in_engine)
      engine_gates++;
  end

  always @(posedge clock) begin
    if (checked && nlf_tb.core_reset_seen && !nlf_tb.core_in_reset) begin
      if (enable === 1'b0) begin
        if (in_engine)
          gated_engines++;
        else
          gated_dist++;
      end else if (in_engine) begin
        open_engines++;
      end

      if (nlf_tb.core_quiet && enable !== 1'b0) begin
        faults++;
        if (faults <= 4)
          $error("%s: clock-gate enable is %b with no block in flight (cycle %0d)", place, enable, nlf_tb.cycle);
      end
    end
  end
endmodule

// DISTRIBUTOR AND ENGINE SRAMS
module nlf_sram_check (
  input logic clock,
  input logic enable
);
  import nlf_power_pkg::*;

  string place;
  bit    checked;
  int    faults = 0;

  initial begin
    place = $sformatf("%m");
    checked = holds(place, "u_engine") || holds(place, "u_in_dist");
  end

  always @(posedge clock) begin
    if (checked && nlf_tb.core_quiet && enable !== 1'b0) begin
      faults++;
      if (faults <= 4)
        $error("%s: SRAM enable is %b with no block in flight (cycle %0d)", place, enable, nlf_tb.cycle);
    end
  end
endmodule

// REPORT FOR EACH BLOCK
module nlf_power_report;
  import nlf_power_pkg::*;

  int     reported = 0;
  longint since = 0;

  always @(posedge nlf_tb.clk) begin
    if (nlf_tb.compared_blocks > reported) begin
      reported = nlf_tb.compared_blocks;
      $display("gated: east %0d, %0d cycles since the last: distributor gate closed %0d, engine gates closed %0d and open %0d gate cycles over %0d gates",
               reported - 1, nlf_tb.cycle - since, gated_dist, gated_engines, open_engines, engine_gates);
      since = nlf_tb.cycle;
      gated_dist = 0;
      gated_engines = 0;
      open_engines = 0;
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R nlf_gate_check u_gate_check (.clock(CLK), .enable(ENA));
bind fakeram_256x64 nlf_sram_check u_sram_check (.clock(clk), .enable(ce_in));
bind fakeram7_2048x39 nlf_sram_check u_sram_check (.clock(clk), .enable(ce_in));
bind nlf_tb nlf_power_report u_power_report ();

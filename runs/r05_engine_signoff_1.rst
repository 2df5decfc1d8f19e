Run 5: first whole sign-off of the engine
=========================================

``signoff run signoff/nlf_engine.toml`` on run 4's routed engine, all checks,
27 minutes. Verdict: FAIL, 18 checks passed.

Excerpt of the report::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between:
            scan_out[0], scan_out[1], scan_out[2], wt_token[15], wt_token[19] and 3 more
    FAIL  parasitics   0 of 3 items passed
            fail SS: 11 of 40962 loaded nets have no or partial parasitics:
            u_mac_gate.u_gate_1, u_mac_gate.u_gate_10, ...
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final netlist):
            Cannot add cell `\u_mac_gate.u_gate_1' because a signal with the
            same name was already created
    ERROR record       runs/signoff.csv has no row for nlf_engine
    figures: setup_slack_ns=0.0154 hold_slack_ns=0.00156 cell_area_um2=5775.8
             die_area_um2=21424 wire_length_um=2.3061e+05

Cause and fix
-------------

- The tree builder clones each clock gate and names the clone's output net after
  the clone, so the final netlist holds a net and a cell of one name. Every
  check that reads that netlist stopped there, and the parasitics missed those
  11 nets. The clock-tree stage now renames each such net with a ``_gclk``
  suffix.
- Eight engine ports reach logic without a buffer. The next engine run buffers
  every switching port next to its pin.
- The record needs one ``--record`` run once the rest passes.

Mutation survivors at this run were the clock-gate hold-off counter
(``hold_count[5]`` stuck at 1, a power-only change) and the lost reset of the
engine's control-pipeline valid bits, both listed in the verification notes.

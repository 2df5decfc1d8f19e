Run 12: engine sign-off on run 9's layout
=========================================

``signoff run signoff/nlf_engine.toml --record`` on the engine of run 9, with
the second bench of the quiet-core checks and, for the static drop, the 456
points on each rail where the top's M7 straps cross the engine's M6 pins
(``signoff/nlf_engine.feeds.toml``, written by ``scripts/engine_feeds.py``
from the top floorplan of run 11). 35 minutes. Verdict: SIGNOFF PASS, 28 checks
passed, the rest not applicable (no frozen start, no antenna rules in the kit,
no rebuilt views, no hardened block inside, no fault listed, and the record
written).

Excerpt of the report::

    PASS  equiv        6 of 6 items passed, 206 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  routing      6 of 6 items passed, 773 s
    PASS  clocks       10 of 10 items passed, 1334 s
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 1663 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      16 of 16 items passed, 1701 s
    PASS  ir           2 of 2 items passed, 2107 s
            pass drop/VDD: 0.30514 % (at most 0.5), 2.14 mV at clkbuf_leaf_23_clk (19.764, 102.87)
            pass drop/VSS: 0.33371 % (at most 0.5), 2.34 mV at clkbuf_leaf_33_clk (60.264, 102.06)
    SIGNOFF PASS nlf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
figure                         run 7            run 12
=============================  ===============  ===============
setup slack                    +15.9 ps         +12.2 ps
hold slack                     +5.8 ps          +9.2 ps
register latency / skew        183.4 / 34.1 ps  197.9 / 16.0 ps
TT clock slew at registers     26.6 ps          27.9 ps
power on the workload          71.1 mW          71.2 mW
IR drop, VDD / VSS             0.36%, all pins  0.31% / 0.33%, top's feeds
cell area                      5,885 um2        5,847 um2
wire length                    233,483 um       234,657 um
synthesized cells              33,306           33,621
=============================  ===============  ===============

The figures stand in ``runs/signoff.csv``. The engine's mutants by its own
bench reach 70.0% in control logic, exactly the bar; the second bench raises
that to 75%, but only the design's own bench binds at a release. The five
survivors are in the verification notes (Izoard-NLF verification, section
Mutants that survive).

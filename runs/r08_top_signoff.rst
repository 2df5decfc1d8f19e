Run 8: first whole sign-off of the top
======================================

``signoff run signoff/nlf_top.toml --record`` on run 6's top, against the engine
that passed in run 7, with the 182 bump sites of the top grid as the supply feed
points. The engine is timed by its own Liberty views, not flat; flat timing is
the project's own (``make analysis``).

Excerpt of the report::

    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros       19 of 19 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
            note: each nlf_engine counts with the 71.15 mW of its own run
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 13.395 % (at most 2.5), 93.8 mV at u_engine3 (404.595, 57.976)
            fail drop/VSS: 11.246 % (at most 2.5), 78.7 mV at u_engine3 (404.595, 58.36)
    PASS  mutants      2 of 2 items passed

    PASS  drc          3 of 3 items passed
            note: the deck ran on 350 of the die's 1749 windows
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL nlf_top (not signed off): 28 passed; failed: ir
    figures: setup_slack_ns=0.015113 hold_slack_ns=0.006209 power_mw=337.15
             die_area_um2=1.7364e+05 block_cycles_x_columns=3.8756e+05
             latency_cycles_x_columns=1.0834e+06

The run began before the IR row stood in ``signoff/pending``, so its verdict is
FAIL rather than OPEN. Across both levels the design holds 172,663 cells
(``all_levels_cells``), draws 337.2 mW on the workload, and the top's registers
see 346.5 ps of clock latency and 74.1 ps of skew.

Diagnosis
---------

The drop builds in the top grid itself. In the voltage map of ``VDD`` the
top's own cells reach 78 mV below the supply and the engines' supply pins 94 mV,
while the engine alone, fed at its M6 pins, drops 0.36%. Each bump site is one
feed point on an M9 strap. The next run has to look at the M8 and M9 strap width
and the M7 to M9 via arrays over the engines, and at feeding each site over the
width of a pad, before the spacing of the sites. The item stands in
``signoff/pending``.

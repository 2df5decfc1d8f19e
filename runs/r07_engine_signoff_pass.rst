Run 7: engine sign-off passes
=============================

``signoff run signoff/nlf_engine.toml --record`` on run 6's engine (ports
buffered at their pins, no net named like a cell). Verdict: SIGNOFF PASS, 27
checks passed, the rest not applicable (no frozen start, no antenna rules in the
kit, no rebuilt views, no hardened block inside, no bounded goal, no faults, and
the record written for the first time).

Excerpt of the report::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1212 of 22485 compare points rest on
            20000 random cycles (gen_column[0].u_column.pair_sum[0][10], ...)
    PASS  drc          3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS nlf_engine: 27 passed

=============================  =============
figure                         run 7
=============================  =============
setup slack                    +15.9 ps
hold slack                     +5.8 ps
clock latency (registers)      183.4 ps
clock skew (registers)         34.1 ps
port-register skew             24.0 ps
clock slew at TT               26.6 ps
power on the workload          71.1 mW
IR drop                        0.36% (limit 0.5%)
utilization                    62.6%
wire length                    233,483 um
=============================  =============

Compared with run 5, the 11 nets that lacked parasitics and the eight ports
without a buffer are gone, and every check that reads the final netlist now runs.
The figures stand in ``runs/signoff.csv``.

Sign-off's clock checks count the engine's registers only. With the SRAM clock
pins the skew is 75.1 ps at SS (``make analysis``), over the 60 ps limit, which
stays open in ``signoff/pending`` under ``clock_arrival``.

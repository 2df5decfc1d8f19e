Run 13: top sign-off on run 11's layout
=======================================

``signoff run signoff/nlf_top.toml --record`` on the top of run 11, against the
engine that passed in run 12, with the 104 VDD and 91 VSS bumps of run 10's
grid as the supply feed points (1,664 and 1,456 points). The engines are timed
by their Liberty views; flat timing is the project's own (``make analysis``).
45 minutes. Verdict: SIGNOFF PASS, 29 checks passed, the rest not applicable
(no frozen start, no antenna rules in the kit, no rebuilt views, no fault
listed, and the record written).

Excerpt of the report::

    PASS  slack        42 of 42 items passed, 373 s
    PASS  power        4 of 4 items passed, 1209 s
            note: each nlf_engine counts with the 71.16 mW of its own run
    PASS  equiv        6 of 6 items passed, 1264 s
    PASS  lvs          7 of 7 items passed, 1274 s
    PASS  clocks       16 of 16 items passed, 1325 s
    PASS  gatesim      16 of 16 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 1968 s
            pass drop/VDD: 1.5107 % (at most 2.5), 10.6 mV at u_engine1 (404.595, 271.424)
            pass drop/VSS: 1.542 % (at most 2.5), 10.8 mV at u_engine1 (404.595, 271.04)
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  drc          3 of 3 items passed, 2725 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nlf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  =====================  =====================
figure                         run 8                  run 13
=============================  =====================  =====================
verdict                        FAIL (ir)              PASS
setup slack                    +15.1 ps               +78.7 ps
hold slack                     +6.2 ps                +8.8 ps
static drop, VDD / VSS         13.40% / 11.25%        1.51% / 1.54%
power on the workload          337.2 mW               337.2 mW
register latency / skew, SS    346.5 / 74.1 ps        355.0 / 36.8 ps
port-register skew, SS         not recorded           23.5 ps (limit 37.0)
clock slew at TT               not recorded           27.9 ps (limit 60)
cell area                      8,808 um2              8,712 um2
wire length                    904,742 um             909,401 um
cells of both levels           172,663                173,826
=============================  =====================  =====================

The drop of the top's share and the engine's share (run 12) add up to 1.82% on
VDD and 1.88% on VSS, against 3%. The maps of both rails from this run's
voltage files are ``doc/ir/top_vdd_run13.png`` and ``doc/ir/top_vss_run13.png``
(``make ir-maps``), beside run 8's and the scratch layout of run 10. The mutants of the top by its own bench are
96.7% over all modules and 95% in control logic; the two survivors are the QP
plane's bit 0, an equivalent mutant, and the lost reset of an engine's
``ctl_valid`` (Izoard-NLF verification, section Mutants that survive).

Sign-off's DRC ran the flow's deck on 350 of the die's 1,749 windows, as it
does on every run; the rest of the die was not checked by it.

Run 23: top sign-off of release 1.2 with the clock arrival of 1.1
=================================================================

``signoff run signoff/nlf_top.toml -j 8 --record`` on the routed top of run 22
(flow at commit ``4a95c9b``), with the engine's sign-off of run 18 in
``build/signoff/nlf_engine``. ``make route-top``, ``make analysis``,
``make check-hold-slvt``, ``make check-scan``, ``make eq-top`` and
``make handoff`` ran beside its first minutes. Verdict::

    SIGNOFF PASS nlf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote its 18 figures to ``runs/signoff.csv`` under ``nlf_top``, in
place of run 21's. ``antenna`` (no rules in the kit), ``rebuilt`` and
``faults`` (none listed) and ``frozen`` (nothing frozen) had nothing to judge.

Lines of the report::

    PASS  bench        15 of 15 items passed, 296 s
    PASS  power        4 of 4 items passed, 1861 s
    PASS  rtl          6 of 6 items passed, 2377 s
    PASS  mutants      2 of 2 items passed, 3534 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 4031 s
            note: the deck ran on 350 of the die's 1749 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s

Results
-------

From ``build/signoff/nlf_top/report.json``. The 1.1 column is run 16, which
signed off the 1.1 top as ``nlf_top_eco``.

==========================================  ===================  ===================  ===================
figure                                      1.1 (run 16)         run 21               run 23
==========================================  ===================  ===================  ===================
clock arrival (``clock_arrival_clk``), SS   355.2 ps             343.5 ps             355.3 ps
clock arrival, FF                           224.1 ps             218.5 ps             225.5 ps
clock arrival, TT                           269.3 ps             261.7 ps             270.4 ps
power on the workload, top with engines     337.22 mW            188.29 mW            188.29 mW (goal 210)
setup slack at SS, func                     +56.2 ps             +69.2 ps             +68.1 ps
hold slack at FF                            +8.8 ps              +8.3 ps              +8.3 ps
clock skew, top's registers                 36.8 ps              46.1 ps              46.1 ps
port skew                                   25.0 ps              25.5 ps              25.5 ps
clock slew                                  50.9 ps              31.6 ps              31.6 ps
static drop                                 1.54%                0.90%                0.90%
cell area                                   8,727 um2            8,766 um2            8,766 um2
cells placed                                55,222               54,850               54,857
mutants, all / control                      96.7% / 90.0%        96.7% / 90.0%        96.7% / 90.0%
mutants by the design bench alone           not read             90.0% / 85.0%        90.0% / 85.0%
coverage, lines / branches                  99.3% / 98.0%        99.3% / 98.0%        99.3% / 98.0%
RTL simulation of the design bench          28.4 s               32.2 s               35.1 s
DRC violations                              0                    0                    0
==========================================  ===================  ===================  ===================

The clock arrival at the top's registers, from which the west and east
budgets count, is back at 1.1's: 0.1 ps later at SS, 1.1 ps later at TT and
1.4 ps later at FF.
Every other timing figure is run 21's within 1.1 ps, since the delay buffer delays
every sink alike. The three surviving mutants are run 21's.

The RTL simulation took 35.1 s against the 40 s limit. The flat timing,
scan, equivalence and hand-off runs listed above ran during the bench's first
minutes, and the time was not measured on a quiet machine.

Not checked here
----------------

- ``signoff run --release`` was not run here; run 24 ran it on the same
  layout.
- DRC samples 350 of 1,749 windows on each run.

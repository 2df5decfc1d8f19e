Run 21: top sign-off of release 1.2
===================================

``signoff run signoff/nlf_top.toml -j 8 --record`` on the routed top of run 20
(flow at commit ``7f5ca0b``), with the engine's sign-off of run 18 in
``build/signoff/nlf_engine``. Verdict::

    SIGNOFF PASS nlf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote its 18 figures to ``runs/signoff.csv`` under ``nlf_top`` in
place of release 1.0's. ``antenna`` (no rules in the kit), ``rebuilt`` and
``faults`` (none listed) and ``frozen`` (nothing frozen) had nothing to judge.

Lines of the report::

    PASS  bench        15 of 15 items passed, 402 s
    PASS  power        4 of 4 items passed, 1377 s
    PASS  rtl          6 of 6 items passed, 2629 s
    PASS  mutants      2 of 2 items passed, 3475 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 23 (all): rtl/nlf_qp_cond.sv:74: bit 0 of 'a ^ b' inverted in 'a ^ b ^ c', ...
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 94 (control): rtl/nlf_weight_seq.sv:54: seq_rst_n inverted in 'queue_off[1] <= 1'b0', ...
            note: survivor 105 (control): rtl/nlf_engine.sv:267: 'ctl_valid[s] <= 1'b0' stuck at 0, ...
    PASS  drc          3 of 3 items passed, 4450 s
            note: the deck ran on 350 of the die's 1749 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s

Results
-------

From ``build/signoff/nlf_top/report.json``. The 1.1 column is run 16, which
signed off the 1.1 top as ``nlf_top_eco``.

==========================================  ===================  ===================
figure                                      1.1 (run 16)         run 21
==========================================  ===================  ===================
power on the workload, top with engines     337.22 mW            188.29 mW (goal 210)
of which macros (views and fixed power)     319.57 mW            170.78 mW
setup slack at SS, func                     +56.2 ps             +69.2 ps
hold slack at FF                            +8.8 ps              +8.3 ps
clock arrival (``clock_latency_ns``), SS    355.2 ps             343.5 ps
clock skew, top's registers                 36.8 ps              46.1 ps
clock slew                                  50.9 ps              31.6 ps
static drop                                 1.54%                0.90%
cell area                                   8,727 um2            8,766 um2
cells placed                                55,222               54,850
mutants, all / control                      96.7% / 90.0%        96.7% / 90.0%
mutants by the design bench alone           not read             90.0% / 85.0%
coverage, lines / branches                  99.3% / 98.0%        99.3% / 98.0%
RTL simulation of the design bench          28.4 s               32.2 s
DRC violations                              0                    0
==========================================  ===================  ===================

The three surviving mutants are those of 1.1 less one: bit 0 of the QP plane's
sum row and the inverted reset of ``queue_off[1]``, both proved equivalent
(``scripts/qp_plane_proof.py``, ``scripts/queue_off_proof.py``), and the lost
reset of an engine's ``ctl_valid``, which a legal reset flushes.

The same layout's sign-off without ``--record`` (run 20) gave the same figures
and failed only the comparison with 1.0's row. The RTL simulation took 36.6 s
there, with flat timing and scratch layout sessions running beside it, and
32.2 s here, against the 40 s limit. A clean-clone build of the test
command ran beside this run's last 40 minutes, after its bench.

Not checked here
----------------

- ``signoff run --release`` was not run, since ``tb/pending`` keeps the row
  ``sram_clock_balance`` (``runs/r20_top_rebuild.rst``).
- DRC samples 350 of 1,749 windows on each run.

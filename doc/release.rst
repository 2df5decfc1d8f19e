Izoard-NLF releases
===================

Release 1.2 is on ``main``. It gives each engine SRAM and each weight macro a
clock that runs only in the cycles of its chip enable, for power, with the
function, pins and outline of release 1.1. Release 1.2 is commit
``4b9b3c0``: ``make signoff`` on a clean clone of it signs off both levels
(run 27), and both pass the release bars (``signoff run --release``: runs 24
and 26). One row of the flow's own rules stays open in ``tb/pending``
(below). Run 24 was made at ``304606c``; ``4b9b3c0`` after it changes only
the engine's sign-off configuration and adds a bench file that the top's
configuration does not list. Release 1.1 is commit ``3c24ea3`` and release
1.0 is commit ``2c4f38c``.

======= ============ ====================================================
release commit       rebuilt by
======= ============ ====================================================
1.0     ``2c4f38c``  ``git checkout 2c4f38c``, then ``make signoff``
1.1     ``3c24ea3``  ``git checkout 3c24ea3``, then ``make signoff``: the
                     1.0 levels, then the ECO stage and its sign-off
1.2     ``4b9b3c0``  ``git checkout 4b9b3c0``, then ``make signoff``: both
                     levels from ``rtl/``
======= ============ ====================================================

Release 1.2
-----------

Release 1.2 is a new build of both levels from ``rtl/`` by the flow, not an
ECO. Release 1.1's change is folded into ``rtl/``, ``model/`` and ``tb/``, and
what served 1.1 alone (the ECO stage and its make targets, the sign-off
configuration ``nlf_top_eco``, the ECO checks, the 1.0 engine digests and the
patches in ``eco/``) is no longer on ``main``. Each engine SRAM and each weight
macro is clocked through a gate of its own, only in the cycles of its chip
enable (Izoard-NLF specification, section SRAM clock gating). The layouts are
those of run 17 (engine) and run 22 (top), with the pins and outline of
release 1.1.

Sign-off
~~~~~~~~

==============  ================================  ======  ====================================
level           verdict                           run     record
==============  ================================  ======  ====================================
``nlf_engine``  SIGNOFF PASS, 28 checks           18      ``runs/r18_engine_signoff.rst``
``nlf_engine``  SIGNOFF PASS, 29 checks,          25, 26  ``runs/r25_engine_release.rst``
                ``--release``
``nlf_top``     SIGNOFF PASS, 29 checks           23      ``runs/r23_top_signoff.rst``
``nlf_top``     SIGNOFF PASS, 30 checks,          24      ``runs/r24_top_release.rst``
                ``--release``
both levels     SIGNOFF PASS, 28 and 29 checks,   27      ``runs/r27_clean_signoff.rst``
                ``make signoff``, clean clone
==============  ================================  ======  ====================================

The top's first sign-off of 1.2 (run 19) failed ``rtl`` on a clock-gate copy
that the flow had sized to ``ICGx6p67DC``; the flow now keeps such copies to
the plain gate cells, and the top was routed again (run 20) and signed off
(run 21). Run 22 added a delay buffer ahead of the top's tree, which brings
the clock arrival at its registers back to 1.1's, and run 23 signed that
layout off.

Figures
~~~~~~~

====================================  =====================  =====================  ======
figure                                1.1                    1.2                    run
====================================  =====================  =====================  ======
power on the workload, engine         71.2 mW                36.7 mW (goal 42)      18
power on the workload, top in all     337.2 mW               188.3 mW (goal 210)    23
setup slack at SS, engine / top       +12.2 / +56.2 ps       +14.3 / +68.1 ps       18, 23
hold slack, engine / top              +9.2 / +8.8 ps         +9.5 / +8.3 ps         18, 23
flat setup at SS / hold at FF         +9.9 / +9.0 ps         +10.5 / +8.4 ps        22
clock insertion, SS / FF              408.6 / 260.5 ps       402.5 / 264.4 ps       22
top clock arrival by sign-off, SS     355.2 ps               355.3 ps               23
top clock arrival by sign-off, FF     224.1 ps               225.5 ps               23
skew across both levels, SS / FF      55.9 / 38.4 ps         49.8 / 42.7 ps         22
skew in an engine, SS / FF            19.9 / 12.7 ps         23.2 / 16.8 ps         22
hold buffers, engine / top            3.5% / 3.08%           3.41% / 2.83%          17, 22
SLVT cells, engine / top              12.2% / 7.46%          14.82% / 7.89%         17, 22
static drop, engine share             0.33% (VSS)            0.33% (VDD)            18
static drop, top share                1.54%                  0.90%                  23
mutants, top, all / control           96.7% / 90.0%          96.7% / 90.0%          23
mutants, engine, all / control        96.7% / 75.0%          100% / 75.0%           27
block period and latency x columns    387,560 / 1,083,368    the same               bench
====================================  =====================  =====================  ======

The pin tables of both levels (``doc/pins_top.rst``, ``doc/pins_engine.rst``)
are those of 1.1, and the engine's die is 1.1's.

Builds from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~

A run of the test command on a clean clone of commit ``8e85e5b``, with an empty
home, rebuilt the engine of run 17 and the top of run 20 to the same DEF and
netlist, byte for byte, and passed every step in about 61 minutes, with the
top's sign-off (run 21) running beside it for most of that time. Commit
``4a95c9b`` then changed the post-route stage (run 22). A second run of the
test command, on a clean clone of commit ``9b08b03`` with an empty home,
passed every step in about 53 minutes and rebuilt the engine of run 17 and
the top of run 22 to the same DEF and netlist, byte for byte. Commit
``0dbc8f6`` after it rewrote one procedure of the post-route stage, which gave
both levels the same layouts byte for byte (``runs/r22_top_rebuild.rst``).

``make signoff`` on a clean clone of commit ``4b9b3c0``, with no build folder
and an empty home, exited 0 in 135 minutes (run 27). It rebuilt the engine of
run 17 and the top of run 22 byte for byte (netlists, DEF, SPEF, views, bump
sites; the GDS record for record apart from its dates), gave SIGNOFF PASS at
both levels with every figure of ``runs/signoff.csv`` equal to runs 18 and
23, and gave the flat timing, clock arrival, hold-buffer, SLVT, scan,
weight-path and equivalence figures of run 22 again. The engine's mutant score rose to 100%
with the check of the residual reads. ``lock`` was not applicable in the
clone, which has no locked limits beside it; ``signoff lock`` passes in the
working checkout.

The test command (``.ci/run``) on a clean clone of commit ``a1bfbb4`` with an
empty home passed all 21 of its steps in 58 minutes, with the check of the
residual reads in the engine's function step, and rebuilt both levels' DEF
and netlists byte for byte as runs 17 and 22. A first attempt stopped when
the machine's disk filled with scratch folders, and was run again once they
were removed.

Open items
~~~~~~~~~~

- Two line-store clock pins end 5.3 ps (SS) and 5.1 ps (FF) after the top's
  flop mean, against the flow's 5 ps rule (``tb/pending``,
  ``sram_clock_balance``; ``runs/r20_top_rebuild.rst``,
  ``runs/r22_top_rebuild.rst``). Sign-off does not judge that rule, and
  ``signoff run --release`` passed at both levels with the row listed (runs
  24 and 26).
- The top's clock arrival by sign-off is 1.1's within 1.4 ps (run 23), but its
  insertion is 6.1 ps shorter at SS and 3.9 ps longer at FF than 1.1's
  (402.5 against 408.6 ps, and 264.4 against 260.5 ps; runs 22 and 15). The
  plan asked for both to stay; the flow holds the mean arrival, from which the
  budgets count.
- The checks of the gated SRAMs and of the residual reads run in the second
  bench, which a release run does not run. The second catches engine mutant 9
  (an enable widened while a block is in flight), which survives at a
  release; an enable widened in the input, line or weight macros is seen by
  neither.
- The design bench's time by sign-off was 48.7 s at the top in run 27, with
  that sign-off's other checks beside it, over the 40 s past which sign-off
  notes that its gate-level and mutant runs slow down; alone it takes 31.6 s
  at ``-j 1`` and 37.1 s at ``-j 8`` (1.1: 27.6 s and 33.3 s).
- The open items of releases 1.1 and 1.0 below stand, but for the
  ``queue_off[1]`` mutant, now proved equivalent.

Release 1.1
-----------

Release 1.1 is commit ``3c24ea3``. Its engine is the engine of release 1.0, and
its top is the ECO of run 14 on the routed 1.0 top of run 11 (Izoard-NLF
release 1.1 ECO, in that commit's tree). The change is the per-block
filter-off: west bit 95 ``off`` and CONTROL ``off_enable`` (Izoard-NLF
interface, section Filter-off).

Sign-off
~~~~~~~~

===============  ================================  ======  ====================================
level            verdict                           run     record
===============  ================================  ======  ====================================
``nlf_engine``   SIGNOFF PASS, 28 checks           12      ``runs/r12_engine_signoff.rst``
``nlf_top_eco``  SIGNOFF PASS, 30 checks           16      ``runs/r16_top_eco_signoff.rst``
===============  ================================  ======  ====================================

The engine's sign-off of release 1.0 stands for 1.1. Its layout and views
equal the digests of the 1.0 build (``runs/release_1v0_engine.sha256`` at ``3c24ea3``), which
``make engine-unchanged`` compares, and the top's check of its levels passed in
run 16 against that run.

Release bars
^^^^^^^^^^^^

``signoff run --release`` ran on the layouts above with the pending list empty,
one run at a time:

===============  ==========================================  ===========================================
level            verdict                                     output
===============  ==========================================  ===========================================
``nlf_engine``   SIGNOFF PASS, 29 checks, the record         ``build/signoff/nlf_engine_release_1v1``
                 compared (17 of 17 figures)
``nlf_top_eco``  SIGNOFF PASS, 31 checks, the record         ``build/signoff/nlf_top_eco_release``
                 compared (20 of 20 figures)
===============  ==========================================  ===========================================

At a release only the design's own bench counts. By it, ``nlf_top_eco``
catches 93.3% of its mutants over all modules and 90.0% in control logic,
against 85% and 70%, and covers 99.3% of lines and 98.0% of branches. Three
mutants survive there: the distributor gate's enable (caught by the second
bench, as in 1.0), the QP plane's bit 0 (equivalent) and the inverted reset of
``queue_off[1]``.

Figures
~~~~~~~

The 1.1 top meets every target of the 1.0 top (README, section Release 1.1,
and ``runs/r15_top_eco_checks.rst``). Flat setup at SS stays +9.9 ps and flat
hold at FF +9.0 ps, insertion and skew across levels are unchanged to 0.1 ps,
hold buffers take 3.08% of the top's cell area and SLVT 7.46% of its cells, and
the longest scan chain holds 1,643 flops. The bench's workload gives the 1.0
block period and latency. The ECO adds 124 cells and moves, removes or resizes
none, and 313 nets are routed again.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` at ``3c24ea3`` writes the 1.1 views into ``build/handoff_1v1``: the top's GDS
with the engines merged, DEF, netlist, SPEF, SDC for each mode and bump sites,
from the ECO database, beside the 1.0 engine views (Izoard-NLF hand-off views,
section Release 1.1 views).

Builds from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~

A run of the test command (``.ci/run``) on a clean clone of commit ``752d419``
with an empty home passed every step in about 47 minutes, on a machine shared
with a sign-off run. It rebuilt the engine, the 1.0 top and the ECO from
synthesis. The ECO's synthesis, patch, DEF, netlist, SPEF, SDC and GDS (date
stamps zeroed) came out equal to run 14's, the 1.0 top's to run 11's, and the
engine's to the 1.0 digests. A whole ``make signoff`` from a clean clone,
which adds the sign-off runs and the project's checks, was not run for 1.1.

Open items
~~~~~~~~~~

- The mutant that inverts the reset of ``queue_off[1]`` survives, because
  slot 1 of the ready queue is never filled under the schedule.
- The bench's window cases run in zero-delay simulation, where a block at c2
  always sees the new value. Sets and ring resets at c1 and c2 are not run.
- The bench of all eleven runs takes 22 s on a quiet machine and was seen at
  36 s under load, against sign-off's 40 s.
- The open items of release 1.0 below stand for 1.1.

Release 1.0
-----------

Release 1.0 is commit ``2c4f38c``. Several later commits still carry this note,
so the release is named by that hash. Its two layouts, the routed engine of run
9 and the routed top of run 11, are built by the flow as it stands at commit
``e5550d1``. No later commit changes an input of a flow stage, and a clean clone
rebuilt both levels to the same files (see Clean-clone check below). Commit
``2c4f38c`` builds it with ``make signoff``. Later commits build it too, since
the 1.0 sources stay as they are and release 1.1 lives in ``eco/``, up to
commit ``3c24ea3``.

Sign-off
~~~~~~~~

==============  ================================  ======  =================================
level           verdict                           run     record
==============  ================================  ======  =================================
``nlf_engine``  SIGNOFF PASS, 28 checks           12      ``runs/r12_engine_signoff.rst``
``nlf_top``     SIGNOFF PASS, 29 checks           13      ``runs/r13_top_signoff.rst``
==============  ================================  ======  =================================

The figures of both runs stand in ``runs/signoff.csv``. ``signoff/pending`` is
empty.

Release bars
^^^^^^^^^^^^

``signoff run --release`` ran at both levels on the layouts above, with the
pending list empty:

==============  ==========================================  =======================================
level           verdict                                     output
==============  ==========================================  =======================================
``nlf_engine``  SIGNOFF PASS, 29 checks, the record         ``build/signoff/nlf_engine_release``
                compared (17 of 17 figures)
``nlf_top``     SIGNOFF PASS, 30 checks, the record         ``build/signoff/nlf_top_release``
                compared (20 of 20 figures)
==============  ==========================================  =======================================

At a release only the design's own bench counts for mutants and coverage, so
the three power-only mutants that the second bench catches survive there (the
engine's ``hold_count[5]`` and residual SRAM enable, the top's distributor
gate). The bars still pass: by their own bench the engine catches 96.7% of its
mutants over all modules and 70.0% in control logic, and the top 93.3% and
95%, against 85% and 70%.

Figures
~~~~~~~

====================================  =========================================  ======
figure                                value                                      run
====================================  =========================================  ======
setup slack at SS, engine / top       +12.2 ps / +78.7 ps                        12, 13
hold slack, engine / top              +9.2 ps / +8.8 ps                          12, 13
flat setup at SS / hold at FF         +9.9 ps / +9.0 ps                          11
clock insertion, SS / FF              408.6 / 260.4 ps (limit 650)               11
skew across both levels, SS / FF      55.9 / 38.4 ps (limit 120)                 11
skew in an engine, SS / FF            19.9 / 12.7 ps (limit 60)                  11
hold buffers, engine / top            3.5% / 3.0% of cell area (limit 7%) 9, 11
static drop, engine share             0.31% VDD, 0.33% VSS (limit 0.5%)          12
static drop, top share                1.51% VDD, 1.54% VSS (limit 2.5%)          13
power on the workload                 337.2 mW in all                            13
block period x columns                387,560 (limit 704,000)                    bench
latency x columns                     1,083,368 (limit 2,112,000)                bench
cells, synthesized / routed           engine 33,621 / 38,238,                    9, 11
                                      top 39,388 / 55,098
outline                               527.15 x 329.40 um                         11
====================================  =========================================  ======

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views that the chip takes into ``build/handoff``,
each checked before it is copied (Izoard-NLF hand-off views): the engine's LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC for each mode and GDS,
and the top's GDS with the engines merged, DEF, netlist, SPEF, SDC for each mode
and bump sites. The engine views agree with flat timing of the top within
3.6 ps for setup at SS and 1.3 ps for hold at FF (tolerance 10 ps). The notes
that go with them are the clock distribution note, the hold closure note and
the integration note.

Clean-clone check
~~~~~~~~~~~~~~~~~

``make signoff`` was run from a clean clone of commit ``0fda526`` with an empty
build folder and an empty home:

- It rebuilt both levels from synthesis to GDS. Every file that sign-off reads
  came out equal to those of runs 9 and 11: the netlists, DEF, SPEF, views and
  bump sites byte for byte, and the GDS files record for record apart from
  their date stamps.
- The engine's sign-off gave SIGNOFF PASS, 28 checks, with every figure equal
  to run 12's.
- The top's sign-off passed 28 checks and failed ``record``. Every figure
  equals run 13's, but that commit still held run 8's record, whose setup
  slack (+15.1 ps) the new +78.7 ps is more than 14.8 ps away from. Run 13's
  record was committed after it, and the top's release run compares 20 of 20
  figures with it.
- The clone's ``lock`` check had nothing to compare there, and the project's
  own checks after the sign-off runs were not run in the clone.

Open items
~~~~~~~~~~

- Surviving mutants. The lost reset of an engine's ``ctl_valid`` or
  ``results_valid`` cannot show at any port under a legal reset, which flushes
  the pipeline; the ``decisions`` run resets in mid-block with all seven
  pipeline valids set and checks every port after, and no run of its own was
  added. The bias beat's ``part`` stuck at 0 is caught only by the four-column
  CI run, since sign-off builds its mutants at eight columns. Bit 0 of the QP
  plane's sum row is an equivalent mutant, proved over all plane inputs by
  ``scripts/qp_plane_proof.py``.
- The quiet-core checks of the clock-gate and SRAM enables run in a second
  bench on the RTL only, so they do not count at a release.
- Sign-off's DRC samples the die on each run: 47 of the engine's 231 windows
  and 350 of the top's 1,749.
- Equivalence of the routed top rests on the clock-gate copies powering up
  alike, which is not proved before the first reset.
- The engine's timing views are written from the functional constraints only,
  and each level's three SPEF files are one extraction, because the kit's
  extraction rules hold one corner.
- The engine has no bench of its own; its sign-off runs the top bench.

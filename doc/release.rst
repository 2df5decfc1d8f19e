Izoard-NLF release 1.0
======================

Release 1.0 is the state of ``main`` at the commit that carries this note. Its
two layouts, the routed engine of run 9 and the routed top of run 11, are built
by the flow as it stands at commit ``e5550d1``. No later commit changes an input
of a flow stage, and a clean clone rebuilt both levels to the same files (see
Clean-clone check below).

Sign-off
--------

==============  ================================  ======  =================================
level           verdict                           run     record
==============  ================================  ======  =================================
``nlf_engine``  SIGNOFF PASS, 28 checks           12      ``runs/r12_engine_signoff.rst``
``nlf_top``     SIGNOFF PASS, 29 checks           13      ``runs/r13_top_signoff.rst``
==============  ================================  ======  =================================

The figures of both runs stand in ``runs/signoff.csv``. ``signoff/pending`` is
empty.

Release bars
~~~~~~~~~~~~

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
-------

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
--------------

``make handoff`` builds the views that the chip takes into ``build/handoff``,
each checked before it is copied (Izoard-NLF hand-off views): the engine's LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC for each mode and GDS,
and the top's GDS with the engines merged, DEF, netlist, SPEF, SDC for each mode
and bump sites. The engine views agree with flat timing of the top within
3.6 ps for setup at SS and 1.3 ps for hold at FF (tolerance 10 ps). The notes
that go with them are the clock distribution note, the hold closure note and
the integration note.

Clean-clone check
-----------------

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
----------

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

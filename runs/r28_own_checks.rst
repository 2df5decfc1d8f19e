Run 28: the clock arrival waiver and the hold buffer count
==========================================================

Two of the project's own checks passed more than they name. The clock arrival
check (``scripts/clock_arrival.py``) returned 0 whenever it had any miss and
``tb/pending`` listed ``sram_clock_balance``, although that row is about the
SRAM pin rule at the top's line-store and left-halo pins alone. The hold buffer
check matched ``hold[0-9]+``, so the ``hold_eco_<N>`` buffers that the
post-route stage puts at a pin counted as ordinary cells, while that stage's
own count took both names. The CI script had the same fault as the first one
in a wider form: a row named after a step opened every failure of the step.

Fix
---

Commits ``45874cf`` and ``2cd56f9``:

- The clock arrival check lists each SRAM pin that lies more than 5 ps from its
  level's flop mean, and the row opens only such misses at the top's
  ``u_in_dist.u_line`` and ``u_in_dist.u_halo`` pins. Insertion, skew and
  ``ring_clk`` misses fail with the row listed. The post-route stage's own SRAM
  clock check opens the same pins and no others.
- ``HOLD_BUFFER_NAME`` (``hold(_eco_)?[0-9]+``) stands once, in the Makefile.
  The flow's stages get it through their environment and their signature, and
  the clock-tree, global-route and post-route stages count hold buffers with
  it (``proc hold_buffer`` in ``flow/report.tcl``), as the hold buffer check
  does.
- ``scripts/ci.sh`` no longer opens a step whose name stands in ``tb/pending``.

The flow scripts changed only in what they count and when they stop, so
both levels were built again from synthesis at 8 threads (``make route-engine
gds-engine views-engine route-top gds-top``) and compared with a build of the
previous commit ``e1e6859``, whose flow run 27 had shown to give the layouts
of runs 17 and 22. Synthesis netlists, placed and clock-tree DEF, the final
DEF, netlists, SPEF and databases, the engine's views and LEF, the top's bump
sites and every stage record were equal byte for byte. The GDS of both levels
differed only in the date fields of the library and structure headers. The
layouts are therefore those of runs 17 and 22, and sign-off runs 18 and 23
stand for them. Run 29 signed both off again on the rebuilt files (below).

Current layouts
---------------

``make analysis`` on the rebuilt levels::

    clock_arrival: SS insertion 402.5 ps, skew 49.8 ps, ring_clk insertion 261.3 ps
    clock_arrival: FF insertion 264.4 ps, skew 42.7 ps, ring_clk insertion 172.3 ps
    clock_arrival: open, listed in tb/pending as sram_clock_balance: SS top SRAM pin u_in_dist.u_line.g_macro[2].u_sram.u_macro/clk +5.3 ps from the flop mean, over 5
    clock_arrival: open, listed in tb/pending as sram_clock_balance: FF top SRAM pin u_in_dist.u_line.g_macro[0].u_sram.u_macro/clk +5.1 ps from the flop mean, over 5

It exited 0, and ``doc/clock_arrival.rst`` and ``doc/port_budgets.rst`` came
out equal to the committed files. Flat setup at SS was +10.5 ps and hold at FF
+8.4 ps. The post-route stage printed the same two pins for the top.

``make check-hold-slvt-engine check-hold-slvt-top``::

    nlf_engine: 2368 hold buffers (hold(_eco_)?[0-9]+), 197.9 um2, 3.41% of cell area (plan 5%, limit 7%)
    nlf_engine: 5581 SLVT cells, 14.82% of cells (plan 25%, limit 32%)
    nlf_top: 3135 hold buffers (hold(_eco_)?[0-9]+), 248.1 um2, 2.83% of cell area (plan 5%, limit 7%)
    nlf_top: 4327 SLVT cells, 7.89% of cells (plan 25%, limit 32%)

Neither layout holds a ``hold_eco_<N>`` buffer: in both the post-route hold
repair left no end for the pin buffers. The post-route stage's count by the
same pattern gives the same totals (engine 1,548 functional and 820 shift,
top 1,371 and 1,764), so the shares of runs 17 and 22 stand with every hold
buffer counted.

Bad inputs
----------

Arrival tables and records were written in a scratch folder. Results:

===========================================================  ====================================  ====================
input                                                        this commit                           ``e1e6859``
===========================================================  ====================================  ====================
SS and FF tables with 709 ps of insertion at SS, 80 ps of    seven misses printed as FAIL, exit 1  misses printed, then
skew in every engine, 900 ps of ``ring_clk`` insertion and                                         "open", exit 0
every SRAM pin within 4 ps of its flop mean; row listed
a weight SRAM pin 6.0 ps and line-store pin 2 5.3 ps after   the weight pin fails at SS and FF,    "open", exit 0
the top's flop mean; row listed                              the line-store pin is open, exit 1
line-store pin 2 5.3 ps after the mean, all else within      open, exit 0
limits; row listed
the same with an empty ``tb/pending``                        FAIL at SS and FF, exit 1
routed engine DEF with 3,200 ``hold_eco_<N>`` ``BUFx2``      5,568 hold buffers, 7.14%, FAIL,      2,368 hold buffers,
added                                                        exit 1                                3.28%, pass
a step that fails, with a row of its name in ``tb/pending``  FAIL, status 1                        "open", status 0
===========================================================  ====================================  ====================

CI
--

``.ci/run`` on a fresh clone of ``ef099f3``, with an empty home, passed all 21
steps in 51 minutes. Its ``own_checks`` step read the same hold buffer counts
with the new pattern, and its flow rebuilt both levels' final DEF and netlists
equal to this run's.

Run 29: sign-off on the rebuilt levels
--------------------------------------

``signoff run signoff/nlf_engine.toml -j 8`` and then ``signoff run
signoff/nlf_top.toml -j 8`` at commit ``44474f9``, each with an ``--out`` of
its own, on the files of run 28, in the working checkout (so ``lock`` ran)::

    PASS  mutants      2 of 2 items passed, 2733 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nlf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS nlf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` found every figure equal to runs 18 and 23: power 36.726 and 188.29
mW, setup +14.3 and +68.1 ps, hold +9.5 and +8.3 ps. Mutants: engine 100% of
all and 75.0% of control (90.0% and 75.0% by the design bench alone), top
96.7% and 90.0% (90.0% and 85.0%). The engine's design bench took 41 s, over
the 40 s that sign-off notes, with nothing else running.

Read, not changed
-----------------

``scripts/flow_gate.py`` was read for the same fault. A row ``LEVEL:slack`` or
``LEVEL:routing`` opens the whole check of that level, as its key says. A row
with an item opens that check only when its item pattern matches any name
(``*``), and nothing otherwise, so it was left as it is.

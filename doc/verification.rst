Izoard-NLF verification
=======================

The top-level testbench ``tb/nlf_tb.sv`` drives ``nlf_top`` through its ports
alone, as a host and its neighbours on the west and east streams would. It was
written from the specification and the interface note, not from the RTL. The
expected east stream of every run comes from the reference model, so the bench
holds no filter arithmetic of its own. It compares every east beat bit for bit,
checks every ring answer, and asserts the west contract and the block pipeline's
timing rules on every block.

Each run is one case, chosen with ``+test=NAME``. The bench reads
``tests/cases/NAME/`` (``west.hex``, ``east.hex`` and ``program.txt``, written by
``model/make_cases.py``) and runs the program line by line. ``tb/bench.f`` lists
the RTL, the macro models in ``tb/models`` and the bench in compile order.

Structure
---------

- Clocks. ``clk`` takes its period from ``+period_ns`` (0.7407 ns if it is
  missing), rounded to the picosecond. ``ring_clk`` runs at 10 ns and starts at
  3.183 ns, so its edges drift against ``clk`` through every phase.
- Program interpreter. The whole program is read and checked before the first
  command runs, so a bad line fails at once. The commands then run in order.
- West driver. It sends a block as 1024 beats on consecutive cycles. Inputs
  change on the falling edge of their clock, and outputs are sampled on the
  rising edge.
- East checker. Blocks expected east wait in a queue in sending order. Every
  beat is compared with ``east.hex``, ``sob`` and ``eob`` must mark beats 0 and
  1023, and a block must arrive as 1024 consecutive beats. A beat with no block
  expected is an error.
- Ring driver and answer checker. Flits go out with ``hops`` 0. Each flit must
  come back on ``ring_out`` exactly one ring cycle later, with ``answer`` set and
  the rest unchanged (a read's data is checked by the command). Any flit on
  ``ring_out`` that no request explains is an error.
- Assertions on the west contract and the pipeline, listed below.
- A watchdog. Each command has a cycle budget, and a run that overruns it fails
  and stops.
- At the end of every run the bench drains any blocks still expected, idles
  for 2048 cycles to catch stray beats, and sends four pass-through flits
  (``hops`` 1 and 63, and two with ``answer`` set) that must come out with one
  hop less or unchanged.

The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``. After the first error
the bench runs on for one block length, so the summary line of a block in
progress still shows how many of its beats differed, and then stops.

Program commands
----------------

Numbers are decimal, and ring addresses and data hexadecimal. The timing of each
command is part of the contract with the model, because the model decides from
it which ring writes are refused and which blocks are dropped.

=============================  ===================================================
command                        bench behaviour
=============================  ===================================================
``ring W ADDR DATA``           Sends a write and waits for its answer.
``ring R ADDR VALUE MASK``     Sends a read, waits for the answer and fails unless
                               its data ANDed with MASK equals VALUE.
``ringq W ADDR DATA``          Returns once the node has sampled the flit, without
                               waiting for the answer. Consecutive ``ringq`` lines
                               therefore use consecutive ring cycles.
``ringwait``                   Waits until every flit sent has been answered or
                               found dropped.
``block N EAST``               Sends block N of ``west.hex``. Its first beat is T
                               cycles after the previous block's first beat, or
                               in the next cycle if that time has passed. The
                               command returns after the last beat. EAST is the
                               block's index in ``east.hex``, or ``-`` if the
                               design must drop it.
``block N EAST gap G``         As above, G cycles after the previous start.
``block N EAST now``           The first beat is sampled at the next rising edge
                               of ``clk``.
``wait N``                     N idle ``clk`` cycles.
``drain``                      Waits until every expected block has come out, and
                               fails after 4 T.
``noise N``                    N ``clk`` cycles of random traffic before any reset:
                               random blocks with random headers and gaps on the
                               west port, random data while ``west_valid`` is low,
                               and a random flit on three ring cycles in four.
                               Allowed only as the first line.
``reset core N``               ``rst_n`` falls 0.3 of a period after a ``clk``
                               rise and rises N periods later at the same phase.
``reset ring N``               ``ring_rst_n`` falls 2.5 ns after a ``ring_clk``
                               rise and rises N ring cycles later at the same
                               phase.
``reset both N``               Both fall together, as for ``reset core``. Each
                               rises at its own phase once N ns have passed.
=============================  ===================================================

When a core reset is first seen, the bench stops expecting every block that has
not fully come out and drops any part of a block already received. Nothing is
checked on a port before the first reset of its domain, so ``noise`` leaves the
design in an arbitrary state that the following resets must clear. Resets
shorter than 100 ns (core) or 40 ns (ring) fail the run.

A flit sampled while ``ring_rst_n`` is low or at the first ring edge after it
rises must be dropped. At the second to fourth edges the node may take or drop
it. A write there is accepted either way, but a read whose answer is dropped
fails, because its value cannot be checked. Programs therefore wait at least
five ring cycles after a ring reset, except for a deliberate access in the
first cycle.

Assertions
----------

==================================  =========================================================
check                               rule
==================================  =========================================================
east data                           every beat equals ``east.hex``, with no X or Z bits
east framing                        ``sob`` on beat 0 only, ``eob`` on beat 1023 only,
                                    1024 consecutive beats
east during core reset              ``east_valid`` low from the second ``clk`` edge after
                                    ``rst_n`` falls until it rises
no X after reset                    ``east_valid`` and ``ring_out_valid`` are 0 or 1 once their
                                    reset has been applied
ring answers                        one ring cycle through the node, fields as in the
                                    interface note
ring during ring reset              no flit on ``ring_out`` from the second ring edge after
                                    ``ring_rst_n`` falls
block spacing                       starts at least T apart since the last core reset
row gap                             the next block of a row starts within 2.4 T
row order                           ``row0`` follows ``rowN`` and nothing else
buffer reuse                        each block's last east beat comes before the first west
                                    beat of the block two places later
latency                             every block's first east beat within 3 T of its first
                                    west beat
==================================  =========================================================

Block spacing, row gap, row order and buffer reuse count only blocks sent since
the last core reset, and buffer reuse counts only blocks expected east, because
the design drops the others before they reach a buffer.

Figures
-------

The ``workload`` run prints three figures. A block is ready at the last west
beat of the next block of its row, or at its own last west beat if it has
``rowN``. Its service runs from its ready beat, or from the previous block's
first east beat if that is later, to its own last east beat.

====================  ===================================================  ==========
figure                definition                                           limit
====================  ===================================================  ==========
``block_cycles``      1024 plus the largest service time                   T
``latency_cycles``    largest first west beat to first east beat           3 T
``mac_columns``       ``MAC_COLUMNS`` of ``nlf_pkg``
====================  ===================================================  ==========

The run fails if either limit is exceeded.

Runs
----

========================  ==================================================  ==============================
run                       content                                             concerns covered
========================  ==================================================  ==============================
``+test=workload``        128 x 128 picture, two CTU rows of two blocks,      row-end throughput and the
                          exactly T apart, after a full preload; prints the   buffer reuse rule, activity
                          figures                                             for power
``+test=edges``           64 x 120 picture one block wide (second row 56      bottom picture edge at 1080
                          rows high), then a 128 x 64 picture whose second    lines, largest gap in a row
                          block follows at 2.4 T
``+test=commits``         weight set A, set B loaded after a drain and        parameter epochs, weights
                          committed between the CTU rows, a lambda-only       loaded after a commit, lambda
                          commit mid-row, refused launch and second commit,   copy against live tables,
                          lambda writes straight after a commit               lambda-only commit keeps the
                                                                              weights
``+test=core_reset``      a swap committed while blocks 0 and 1 use the old   framing after a core reset,
                          pair, core reset after the commit has closed while  stale parameters after a reset,
                          block 0 is sent east, a block starting in the       core reset while ``pair_busy``
                          first cycle after it, a forced picture, reload and  is set
                          one filtered block
``+test=ring_reset``      ring resets during a weight load and during a       ring reset during a commit,
                          commit, status, reload and one filtered block       lambda copy
``+test=reset_min``       both resets at their minimum lengths, alone and     reset behind clock gates
                          together, from the power-up state, an access in     (with the four-state run)
                          the first ring cycle after a ring reset
``+test=handshake``       a minimum core reset at each offset from 0 to 63    weight handshake under a core
                          cycles after a weight launch at full ring rate,     reset, ring node state after a
                          status checks, reload and a block in flight, then   core reset, commit dropped and
                          a swap committed while it uses the old pair, a      table lock released by a core
                          core reset before the commit is acknowledged, a     reset
                          forced block, reload and one filtered block
``+test=decisions``       random traffic, then both resets at the core        LAMBDA and RATE storage bit by
                          minimum; every LAMBDA and RATE register written     bit, distortion sums of every
                          and read back with each bit at 0 and 1; a 128 x     quadrant and both input
                          104 picture with QP 0 to 63 and all slice types,    buffers, lower quadrants with
                          pictures of 8, 16 and 24 rows, all with tables      no picture row, core reset in
                          that leave the two cheapest candidates close; a     compute and in the decision,
                          core reset during a block's compute, another near   reset from a busy state
                          the end of one, a reload and one filtered block
========================  ==================================================  ==============================

``core_reset`` and ``handshake`` read STATUS after each core reset that follows
a swap, and again after the reload. After the reset only ``core_reset_seen``
may be set, so a node that keeps ``commit_open`` or the table lock fails there.
After the reload no launch or table write may have been refused, and
``set_complete`` must be set. The commit that follows must set
``params_valid``, blocks sent before it must come out forced, and the next
block must be filtered with the reloaded set and tables.

In ``decisions`` the model picks the rates and one lambda a block so that the
two cheapest costs of every block lie within 128 of each other (0 to 58 in the
committed case). The decisions of the other runs are mostly settled by lambda
times rate, so an error of a few thousand in a distortion sum does not show
there. Here it changes the candidate and every beat of the block.

The runs share one build. Verilator takes the options of sign-off (``--binary
--timing``, ``--x-initial unique``, ``--x-assign unique``, ``-DFUNCTIONAL``). The
eight runs took 32.1 s of CPU together on a loaded machine (``decisions`` 7.9 s,
``reset_min`` 0.9 s), most of it in the design. We also run
them in the four-state simulator, where the X checks above have their meaning.

Four columns
~~~~~~~~~~~~

``tools/bench_columns4.sh`` builds the same bench with ``NLF_MAC_COLUMNS`` set
to 4 and runs ``workload``, whose case holds for both widths because it has no
reset and no timing-dependent outcome. T is then 176,000 cycles, so the bench's
own limit holds ``block_cycles`` x 4 to 704,000. The script checks the product
again from the printed figures and fails if ``mac_columns`` is not 4. CI runs it
as the step ``columns4``. It is the only run that loads each parameter beat in
two halves.

=====================  ==========  =========
figure                 8 columns   4 columns
=====================  ==========  =========
``block_cycles``       48,445      92,727
``block_cycles`` x C   387,560     370,908
``latency_cycles``     135,421     267,703
=====================  ==========  =========

Power checks
------------

The clock-gate and SRAM enables change no output, so the port bench cannot see
them. ``tb/nlf_power_checks.sv`` binds a checker to every clock-gate cell and
every ``fakeram_256x64`` and ``fakeram7_2048x39`` macro. It is compiled only into
a second bench of the same top (``[[extra_bench]]`` of both sign-off
configurations, runs ``reset_min`` and ``workload``), which sign-off runs for
coverage and mutants on the RTL, never on a netlist. The port bench stays free
of hierarchical names, so the gate-level runs build it unchanged.

The bench marks the core quiet as the specification defines it (``core_quiet``,
256 cycles after the last beat or reset with no block expected east). The
checkers take the instances under ``u_in_dist`` and ``u_engine*`` and raise an
error at any cycle of a quiet core where an enable is not 0. The cells and
macros keep their names in sign-off's mutated netlists, so the same checkers
bind there. At each block's last east beat the bench prints a ``gated:`` line
with the cycles that the distributor gate and the eight engine gates were closed
and open since the previous block.

Not covered
-----------

- Scan. ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0, so the scan
  shift path and the reset bypass in test mode need a run of their own.
- Physical concerns (macro placement, channel wiring, clock entry, area and IR
  drop) belong to the layout checks, not to simulation.
- Ring flits for other nodes are exercised only by the four pass-through flits
  at the end of each run, never between other traffic.
- Pictures wider than 128 samples, so the line store's upper addresses and a
  4,096-wide row are not reached.
- Clock-gate and SRAM enables are checked only in a quiet core and only in the
  second bench, which does not count at a release. An enable that stays high
  during a block for longer than needed is not detected.
- The bench sees outputs only at the ports. A fault inside an engine that does
  not change the chosen candidate or the samples of any block sent is not
  detected.

Mutants that survive
--------------------

With the second bench the draw of sign-off catches 29 of 30 mutants over all
modules and 19 of 20 in control logic at the top, and 30 of 30 and 15 of 20 at
the engine. The port bench alone catches 28, 19, 29 and 14. The survivors are
below. Each was also made by hand in a copy of the RTL and run through the
benches.

================================  =====================================================
mutant                            why it survives
================================  =====================================================
lost reset of ``ctl_valid`` (any  The engine's reset lasts at least 135 cycles, its
stage) or of ``results_valid``    gates are open throughout and the stations hold the
                                  token at 0, so ``ctl_last`` is flushed before the
                                  reset ends. A stale valid then travels with a 0
                                  ``ctl_last`` and makes no result. ``decisions``
                                  resets with all seven valids set, and with the reset
                                  moved over all nine cycles of a pixel at both of its
                                  reset points every mutant passed. Sign-off's proof
                                  cannot use this, since it leaves ``rst_n`` free.
``part`` of a bias beat at 0      At eight columns every parameter beat has ``part``
                                  0. The four-column run fails on it (1,024 of 1,024
                                  beats of block 0 differ), but sign-off elaborates
                                  the mutants at eight columns only.
bit 0 of the QP plane's last      An equivalent mutant. ``plane_carry_row`` is shifted
sum row inverted                  left by one, so its bit 0 is always 0. Bit 0 of
                                  ``plane_total`` is then bit 0 of the sum row and
                                  carries nothing into bit 1, and ``>>> 2`` drops it.
                                  ``scripts/qp_plane_proof.py`` (a CI step) proves it
                                  over all 4,194,304 plane inputs (QP, gain and bias)
                                  on a model of the module's carry-save rows, which it
                                  first checks against ``clip((q g + 4 o) >>> 2)``.
                                  With bit 2 inverted instead it fails (969,467
                                  planes differ).
================================  =====================================================

The distributor's gate enable stuck at 1, an engine's ``hold_count`` bit 5
stuck at 1 and a residual macro's enable stuck at 1 each fail the power checks
in ``reset_min`` and ``workload`` (cycles 393 and 392), in the first quiet stretch
after the reset.


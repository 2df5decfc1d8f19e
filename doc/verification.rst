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


Release 1.1
-----------

Release 1.1 lets the sender switch the filter off for one block: bit 95 of the
``sob`` beat, which acts only while ``off_enable`` (bit 0 of CONTROL, address
0x0004) is set. Release 1.1 was built as patches to the 1.0 model, bench and
RTL. From release 1.2 on they are part of ``model/``, ``tb/`` and ``rtl/``, and
the bench of ``nlf_top`` runs the eight 1.0 runs unchanged and three new ones.

The cases come from the model (``python3 model/make_cases.py``). It writes the
eight 1.0 cases byte for byte as the 1.0 model did, which shows that the
change leaves 1.0 alone, and adds ``off_blocks`` and ``off_window``. A second
run gives the same files.

Model
~~~~~

- ``WestBlock`` carries ``off`` in bit 95 of its ``sob`` beat. The other beats
  keep their random bits 95:80.
- CONTROL reads back ``off_enable`` with bits 31:1 at 0. A ring reset clears
  it and a core reset leaves it. It can be read and written while a core reset
  settles, unlike the registers that wait on the core.
- Every CONTROL write and every ring reset is an off_enable change. A block is
  tagged off when its bit 95 is set and the off_enable it sees is 1. Where the
  model's timing bounds cannot tell which value the block sees, it gets both
  outcomes.
- A block tagged off with valid parameters is sent as candidate 0 with
  ``forced`` clear. A block tagged with ``params_valid`` clear stays forced.
- The model keeps each block's own decision, and the case generator checks
  that every compared block with valid parameters would pick a candidate other
  than 0, so that off shows in its east beats.

The classes ``Control`` and ``Off`` of ``model/test_model.py`` test the
register and its resets, the bit on the ``sob`` beat, bit 95 without
off_enable (the 1.0 output), candidate 0 with ``forced`` clear, a forced block
with off, the three window edges after a write and after a ring reset, and the
window taken from timing bounds.

Off rule in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench keeps its own list of off_enable changes: every CONTROL write that
the node takes (at the ring edge E that samples the flit) and the first ring
edge of every ring reset. A write in the drop window after a ring reset counts
only if it is answered. For each change the bench stores the number of rising
``clk`` edges up to E. A block's ``sob`` beat is taken at ``clk`` edge S, and
the edges from E to S decide what its tag may see:

===================  ============================
edges after E        off_enable seen
===================  ============================
1 (c1)               the value before the change
2 (c2)               either value
3 or more (c3 on)    the new value
===================  ============================

A block with bit 95 at 0 sees off clear, and one with bit 95 at X may see
either. The rule is applied at the block's first east beat. Edges are counted
from the time and the measured ``clk`` spacing, not from the order of events,
so a ``clk`` edge in the same step as E is never counted after it. The bench
fails if the spacing changes. ``$realtime`` is copied to a variable before it
is scaled, because Verilator truncates it to whole nanoseconds otherwise.

=============================  ===================================================
command                        bench behaviour
=============================  ===================================================
``block N EAST off``           The case expects the tag to take off. The run
                               fails unless the rule gives off set alone. A
                               block line without ``off`` or ``or`` needs off
                               clear alone.
``block N EAST or ALT``        The rule picks east block EAST (off clear) or ALT
                               (off set). Where it allows either, the block must
                               equal one of them on all 1024 beats. The ALT
                               blocks follow all others in ``east.hex``, in
                               program order.
``block N EAST edge K``        The ``sob`` beat is taken at the K-th rising
                               ``clk`` edge after the last off_enable change.
                               The first beat is driven half a period before
                               that edge, or at once if that time has passed.
                               The run fails if the edge has passed.
``reset ring N early``         As ``reset ring N``, but returns at the first
                               ring edge of the reset while the release runs on.
=============================  ===================================================

``+bit95=random`` drives bit 95 of every west beat at random and to 1 on each
``sob`` beat. ``+bit95=x`` drives it to X, also between blocks. Both stand for
a 1.0 sender and host, so a program that writes CONTROL fails with either.

==================================  =========================================================
new check                           rule
==================================  =========================================================
off rule                            the case's ``off`` mark agrees with the rule; an ``or``
                                    block takes the outcome the rule allows
either outcome                      a block at c2 equals one of its two outcomes on all beats
east control bits                   bits 47:40 of ``east_data`` have no X or Z bits between
                                    blocks once the core reset has ended
``scan_out``                        no X or Z bits once both resets have ended
``clk`` edges                       evenly spaced
==================================  =========================================================

Runs and cases
~~~~~~~~~~~~~~

=================================  ==================================================  ==============================
run                                content                                             concerns covered
=================================  ==================================================  ==============================
``+test=off_blocks``               CONTROL read after the ring reset, written with     CONTROL bits, off with and
                                   all ones, with all ones but bit 0, then 1; one      without parameters, off across
                                   CTU row of an off block tagged before the first     a commit, a plain and an off
                                   commit, the commit, a block without off and an      block ready together at a row
                                   off block; a core reset 3,000 cycles after an off   end, core reset keeps
                                   block is ready; CONTROL read, cleared and set       off_enable, CONTROL written
                                   again while the core still settles; reload and      while the core settles, no
                                   the first block after the reset, without off        stale off after a core reset
``+test=off_window``               one CTU row: CONTROL set with the ``sob`` beat at   the window rule after a set, a
                                   c3 (off), cleared with it at c2 (either), set       clear and a ring reset,
                                   again well before a clear with it at c1 (still      CONTROL read back, off blocks
                                   off); then 15 staging writes and a ring reset       back to back, a ring reset
                                   while that off block computes, and the next         while an off block is in flight
                                   picture's ``sob`` beat at c3 (not off); CONTROL
                                   read after each
``+test=reset_min +bit95=random``  the 1.0 case with bit 95 random, 1 on the ``sob``   bit 95 of a 1.0 sender changes
                                   beat, and CONTROL never written; compared with      nothing while off_enable is
                                   the 1.0 model's ``east.hex``                        clear
=================================  ==================================================  ==============================

All blocks of both cases whose off can show would otherwise take candidates 3
to 8, so a wrong off changes every beat. In the RTL the c2 block of
``off_window`` comes out with the new value (off clear).

``make check-reset-x`` runs the four-state simulator on ``reset_min`` and
``core_reset`` with ``+bit95=x``, then ``off_blocks`` and ``off_window`` as
they are. All four pass with no unknown
control output after reset.

The ``workload`` run on the 1.1 RTL gives ``block_cycles`` 48,445 and
``latency_cycles`` 135,421, exactly the 1.0 figures.

The eleven runs took 22.2 s together on a quiet machine, the three new ones
4.4 s of it (``off_blocks`` 2.0 s, ``off_window`` 1.9 s, ``reset_min
+bit95=random`` 0.4 s). Sign-off measured 27.7 s in the mutant run and 35.8 s
at a load average of 14. A run costs about the same per ``clk`` cycle whether
blocks are in flight or not, so the cases keep each picture to one CTU row and
the core reset cuts a single block.

Seen to fail
~~~~~~~~~~~~

Each new check was run once on a bad input, a scratch copy of the 1.1 RTL
or of a case:

==================================================  ================================================
bad input                                           result
==================================================  ================================================
off taken from bit 95 without off_enable            ``reset_min +bit95=random`` and ``off_window``
                                                    (the block after the ring reset) fail; the
                                                    four-state run of ``reset_min +bit95=x`` ends
                                                    with X on ``east_data``
off not used by the decision                        ``off_blocks`` and ``off_window`` fail
forced cleared by off                               ``off_blocks`` fails on its first block
CONTROL reads 0                                     ``off_blocks`` fails on its first read
one-stage synchronizer                              ``off_window`` fails at c1
synchronizer two stages longer                      ``off_window`` fails at c3
``east_data`` X between blocks                      four-state run fails from the first cycle
                                                    after the core reset
``scan_out`` chains 32 to 39 at X                   four-state run fails after both resets
one bit changed in the c2 block's outcome           ``off_window``: the block matches neither
``off`` mark removed from the c1 block              ``off_window``: the rule and the case disagree
model that ignores off_enable, or the c2 rule       four and two unit tests fail
==================================================  ================================================

Not covered in 1.1
~~~~~~~~~~~~~~~~~~

- In zero-delay simulation the c2 block always sees the new value, so the old
  outcome at c2 is never produced. A synchronizer one stage longer still
  meets c3 there; only two more stages fail. The bound of the crossing
  itself belongs to the crossing and timing checks.
- c1 is run only after a clear, c2 only after a clear, and c3 after a set and
  a ring reset. A set at c1 or c2 and a ring reset at c1 or c2 are not run.
- A CONTROL write in the drop window after a ring reset is handled by the
  bench but never sent.
- ``scan_out`` is tied to 0 in the RTL, so its X check means something only on
  a netlist in four states, which is not run.

Mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

On the 1.1 top (``nlf_top_eco``, run 16) the draw of sign-off catches 29 of 30 mutants over all
modules and 18 of 20 in control logic with the second bench, and 28 and 18 with
the port bench alone. Coverage is 99.3% of lines and 98.0% of branches. Two of
the draw's mutants sit in the new logic: the reset value of ``compute_off``
stuck at 1, caught by ``reset_min``, and the one below, which survives. The
other two survivors are the equivalent QP plane bit and the lost ``ctl_valid``
reset described above.

======================================  =================================================
mutant                                  why it survives
======================================  =================================================
reset of ``queue_off[1]`` inverted, so  The reset value of slot 1 is only ever copied
the slot reads 1 after a reset          into a slot that holds no block, so no output
                                        changes. ``scripts/queue_off_proof.py`` (a CI
                                        step) proves it for every input sequence from a
                                        start of zeros (below).
======================================  =================================================

Release 1.2
-----------

Release 1.2 clocks each engine SRAM and each weight macro only in the cycles of
its chip enable (Izoard-NLF specification, section SRAM clock gating). The
bench, its models and its cases are those of release 1.1, unchanged, and every
port sees the same values in the same cycles.

Same accesses as 1.1
~~~~~~~~~~~~~~~~~~~~

The early enables were compared with release 1.1 once, in a scratch harness
outside the project: all eleven runs on both RTL versions, logging every
access of all 44 gated macros (cycle, write enable, address, write data). Over
3,954,176 cycles and 12,515,294 accesses (1,034,524 writes) the logs were the
same, and at four MAC columns (``workload``, ``decisions``, ``commits``) over
4,376,494 cycles and 8,110,977 accesses. A wrong write decode planted in the
new RTL changed 28 of the logs. In 1.1 the same runs had given 161,468,450
clock edges to macros whose chip enable was low.

Check of the gated SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/nlf_sram_gate_checks.sv`` binds a check to every ``fakeram_256x64`` and
``fakeram7_64x256``, and a watcher to every clock gate's ``SE`` pin. At each
falling edge of ``clk`` after the first core reset, outside scan shift, it
checks:

- the macro's clock pulsed once in a cycle whose chip enable was high, and not
  at all in a cycle whose chip enable was low;
- the chip enable is 0 or 1 outside reset;
- the chip enable is low while the core is quiet (no block in flight, as the
  power checks define it), but for a weight macro that a ring write reaches.

A run in which no macro edge was judged fails, and the last lines give the
macro-cycles judged. Scan shift is taken only when every gate's ``SE`` is
high, so a single faulty ``SE`` cannot switch the check off. The eleven runs
judged 173.7 million macro-cycles with no fault.

Sign-off does not let the design bench reach inside the design, so the check
runs in the second bench of both levels (``[[extra_bench]]``, with the
quiet-core checks, on ``reset_min`` and ``workload``). It counts for mutants
and coverage in every run but not at a release. The plan asked for it in the
design bench, which the rule rules out.

============================================  ==================================================
bad input (a scratch copy)                    result
============================================  ==================================================
a gate's enable tied to 1                     11 of 11 runs fail: ``macro clock pulsed 1 times
                                              with ce_in 0``
residual buffer 1's early enable ORed with 1  11 of 11 runs fail: ``ce_in is high with no block
                                              in flight``
the binds to the macros removed               11 of 11 runs fail: ``no macro clock edge was
                                              checked``
============================================  ==================================================

With the check in the design bench, its eleven runs took 31.9 to 35.8 s against
27.5 to 31.2 s without, on a loaded machine, under the 40 s limit. In the
second bench, where it now runs, its cost was not measured on its own. The
top's sign-off gives the design bench's RTL simulation as 32.2 s for release
1.2 (run 21) and 35.1 s (run 23, with flat timing and other checks running
during the bench), against 28.4 s for 1.1 (run 16), and 48.7 s in the
clean-clone ``make signoff`` (run 27), where sign-off ran at its default core
count with its other checks beside the bench. On a machine with nothing else
running (``--only bench``, scratch folders) the top's bench took 31.6 s at
``-j 1`` and 37.1 s at ``-j 8``, against 27.6 s and 33.3 s for release 1.1
(commit ``3c24ea3``): the gates cost about 4 s, 12 to 14%
(``runs/r27_clean_signoff.rst``). Sign-off's figure is the sum of the runs'
wall times, so it grows with the runs that share the machine.

Check of the residual reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/nlf_residual_read_checks.sv`` binds a check to every ``fakeram_256x64``
and keeps those whose instance name holds ``u_residual_buffer``: the two
residual macros of each engine, eight in all. Flattening keeps that name, so
the check finds the same macros in the RTL that sign-off simulates for
mutants. After the first core reset and outside reset, at each edge of the
macro's clock with its chip enable high, it checks:

- the write enable is 0 or 1 and the address has no X;
- a read finds its word written since that word's last read. The output port
  reads a residual word once for each output request, and each block writes
  its words before they are read (Izoard-NLF architecture, engine residuals),
  so a second read with no write between is a read that no request asked
  for. Its data reaches no port, and only the macro's power shows it.

The last line gives the macros bound and the writes and reads judged, and a
run in which no residual read was judged fails. The check runs in the
engine's second bench (``[[extra_bench]]`` of ``signoff/nlf_engine.toml``, on
``reset_min`` and ``workload``), so it counts for mutants and coverage but not
at a release, where only the design bench counts.

Runs of the simulator on all ten cases (``tb/bench.f`` with the power checks
and this check added, one thread each, scratch logs) bound 8 macros and found
no fault: 1,024 to 9,532 writes and 1,024 to 8,192 reads a case. Three cases
(``core_reset``, ``handshake``, ``decisions``) read fewer words than they
write; why was not traced, and the check does not need it.

=============================================  ==================================================
bad input (a scratch copy)                     result
=============================================  ==================================================
engine mutant 9 planted (residual macro 0      ``workload`` fails with "word 255 read again with
also enabled on writes to buffer 1)            no write since its last read"; ``reset_min``, with
                                               one buffer in use, passes
the instance name that selects the macros      ``reset_min`` and ``workload`` fail with "no
changed                                        residual macro read was checked"
=============================================  ==================================================

In sign-off's own mutant run on the engine (``--only mutants``, 4 threads,
scratch folder), the check caught mutant 9 in ``workload`` with the same
message, and the engine's mutants came out at 100% of all (30 of 30) and 75%
of the control mutants (15 of 20), against 96.7% and 75% in run 18. By the
design bench alone, which binds at a release, they stay 90.0% and 75.0%.

Not covered in 1.2
~~~~~~~~~~~~~~~~~~

- An enable that is widened while a block is in flight is seen only in the
  residual macros, and there only when the extra enable makes a macro read a
  word twice with no write between (engine mutant 9, above). An enable
  widened in the input, line or weight macros passes both checks.
- The comparison with release 1.1 above is a scratch run and is not repeated.
- A check bound to ``nlf_residual_buffer`` that compared each residual macro's
  enable with the buffer's own write and read requests, cycle by cycle, was
  tried on the engine's second bench. Sign-off's mutant runs simulate the
  RTL as synthesis reads it, flattened into one module in which only the
  macros and cells keep modules of their own, so the bind found no instance
  and the run stopped on the check's own guard ("no cycle was checked"). The
  check of the residual reads above is bound to the macro model for that
  reason.

Proof for ``queue_off[1]``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/queue_off_proof.py`` builds a miter of ``nlf_weight_seq`` against a
copy with the reset of ``queue_off[1]`` inverted, with every input free and
both copies reading the same macro data, and compares every output and macro
pin. ABC proves it (signal correspondence, then PDR) in about 22 s from a
start of zeros, which is sign-off's own start for equivalence. The reason is
not that slot 1 stays empty: its reset value is only ever copied into a slot
that holds no block. The reset of ``queue_off[0]`` inverted is proved
equivalent too. On bad inputs, ``--change "compute_off <= 1'b0;"
"compute_off <= 1'b1;"`` exits 1 with a difference in cycle 1, and a change of
``queue_off[1]`` that needs a whole block to show exits 2 with no proof, which
the CI step counts as a failure. An arbitrary equal start state is argued, not
proved.

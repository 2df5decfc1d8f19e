Izoard-NLF reference model
==========================

The reference model is ``model/nlf_model.py``. It takes the west stream and the
ring accesses of a run and gives the east stream the design must send, bit for
bit. It is pure Python with numpy. The test cases in ``tests/cases`` are written
by ``model/make_cases.py``, which drives the model with the same commands that
the testbench later runs.

Block arithmetic
----------------

We compute each block as one unpadded network over its 72 x 72 padded
reconstruction. Every output of layer 4 depends only on the 9 x 9 samples
around it, so the block result equals that of four separate quadrant windows,
and each layer output can be cut into the four windows for debugging. The
convolutions are numpy matrix products over the nine taps. Every shift is a
numpy shift on 64-bit integers, which floors as the specification asks.

The model asserts the widths the specification promises: the value before
requantization within 24 bits, its product with the multiplier within 32 bits,
each quadrant distortion within 30 bits and the block total within 32 bits.

``filter_block`` returns a ``BlockResult`` with these fields:

===============  ==============================================================
field            content
===============  ==============================================================
``padded``       72 x 72 reconstruction, block coordinates -4 to 67
``plane``        QP plane value
``offsets``      ``offset[l]`` for the four layers
``layers``       layer 1 input and the four layer outputs, full block
``residuals``    the two heads, 64 x 64 each
``candidates``   the nine candidates, 64 x 64 each
``distortions``  4 x 9 quadrant sums
``total``        the nine block sums
``costs``        the nine costs
``candidate``    the winner, or 0 when forced
``forced``       the block had ``params_valid`` clear
``output``       the samples sent east
``saturated``    per layer and for the heads, how many values were clipped
``clipped``      candidate samples limited to 0 or 1023
===============  ==============================================================

``BlockResult.quadrants`` splits a full-block layer output into the four
quadrant windows.

Framing and padding
-------------------

``Framer`` plays the input distributor. It keeps the blocks of the current CTU
row and the last four rows of the previous one, and finishes a block when the
next block of its row arrives, or at once at the end of a row. The padded
sample follows the formula in the specification, with the block's own ``rows``
applied to the neighbours' columns as well. After a core reset the framer drops
blocks until the first block of a picture.

Parameters and the ring
-----------------------

``Nlf`` holds the ring node registers, the hold path, two weight pairs, two
lambda copies and the blocks in flight. Its methods match the commands of
``program.txt`` (``ring``, ``ring_wait``, ``wait``, ``block``, ``drain``,
``reset_core``, ``reset_ring`` and ``reset_both``). Pairs and copies are
counted relative to the state after the last core reset.

The model applies these rules to ring writes:

- Staging writes (WADDR, WDATA0 to WDATA15) are always taken. An accepted launch
  writes the word into the next pair, marks it written and adds one to WADDR. A
  refused launch leaves WADDR unchanged.
- A launch is refused while a transfer or commit is open, while ``pair_busy``
  holds or while the core is in reset. A commit is refused on the same
  conditions and on ``copy_busy``.
- A taken commit copies LAMBDA and RATE into the other copy. It swaps the pairs
  if all of words 0 to 38 were written since the last swap, and
  ``params_valid`` then follows whether the active set was complete when it was
  committed.
- LAMBDA and RATE writes are refused while the commit lock holds. An uncertain
  outcome leaves the register unknown, and a commit of unknown tables is an
  error.
- A core reset clears the written-word record, ``params_valid`` and the framer,
  and drops every block in flight. A ring reset clears WADDR, the staging
  registers and the sticky bits, and keeps LAMBDA, RATE and any word or commit
  that was already taken.
- A ring access in the first free ring cycle after a ring reset is dropped.

Certain outcomes
~~~~~~~~~~~~~~~~

The model knows no cycle timing. It keeps, for every command boundary, a lower
and an upper bound on the clk cycles since the start of the run, and judges each
ring access and each block start against the bounds below. An outcome that the
bounds do not decide raises ``Uncertain``, so a case can only be written when
every refusal, every tag and every checked STATUS bit follows from the program
alone. A STATUS read carries a mask of the bits that are certain.

===========================  ===========================================  ===========
bound                        value                                        source
===========================  ===========================================  ===========
ring cycle                   13.5 clk cycles                              100 MHz ring clock
transfer or commit open      certain in the next ring cycle only          two-stage crossing
transfer or commit closed    16 ring cycles in a ``ringq`` chain, else    interface note
                             351 clk cycles
compute of one block         at least 40,000 cycles                       44,280 MAC cycles
block in flight              at most 3 T + 1024 cycles from its first     latency limit
                             west beat
STATUS lag                   101 clk cycles                               three ring cycles
new parameters at a block    82 clk cycles after the commit               epoch rule
core reset settled           300 clk cycles after ``rst_n`` rises         margin
ring node ready              81 clk cycles after ``ring_rst_n`` rises     four ring cycles
west beats dropped           a block starting one cycle after reset       eight-cycle rule
===========================  ===========================================  ===========

A waiting ``ring`` command is taken to last one to five ring cycles, a
``ringq`` at most two, and a ``block`` command to return at the block's first or
last beat.

Test cases
----------

``python3 model/make_cases.py`` writes all eight folders in about five seconds
and gives identical files on every run. Each case has its own seed. Pictures are
synthetic: a gradient with a sine texture, a checker patch, a near-white disc, a
near-black rectangle and a diagonal line, with noise and 8 x 8 offsets added to
make the reconstruction. Picture rows below the picture carry random samples,
bits 95:80 of every beat after ``sob`` carry noise, and the unused bits of
weight words 36 to 38 carry noise as well.

Weights are random within ranges that saturate some activations and clip some
candidates. For ``workload`` the generator first computes the nine distortion
totals of each block, then searches lambda and rates until the four blocks pick
four different candidates. ``make_cases.py`` fails if that search, saturation or
clipping does not happen.

For ``decisions`` the generator computes the totals of its blocks in the same
way and then draws rate tables. For each table and block it tries the lambda on
either side of every point where two candidates' costs cross, and keeps the one
that leaves the two cheapest costs closest. It keeps the table with the fewest
blocks that pick candidate 0, then with the smallest worst gap, and fails if
that gap is over 128. Each block therefore needs a QP of its own.

============  ============  ============  ================  ============
case          west blocks   east blocks   candidates        run, kclk
============  ============  ============  ================  ============
workload      4             4             7, 4, 2, 1        351 to 545
edges         4             4             8, 8, 8, 8        474 to 667
commits       4             4             0, 1, 8, 1        351 to 734
core_reset    7             5             4, 4, 0, 0, 4     533 to 771
ring_reset    3             3             7, 7, 5           227 to 643
reset_min     1             1             5                 52 to 278
handshake     3             3             8, 0, 1           208 to 447
decisions     10            10            8, 8, 1, 1, 1,    844 to 1,097
                                          8, 1, 8, 0, 0
============  ============  ============  ================  ============

The run lengths are the model's bounds in clk cycles. The forced blocks (two
in ``core_reset``, one in ``handshake``) carry candidate 0 and ``forced``.

Notes on single cases:

- ``commits`` swaps to a second set while block 0 still uses the first, so the
  second commit in the next ring cycle and the launch after it are refused.
  After set B is committed, all 64 LAMBDA registers are written on consecutive
  ring cycles. The first write goes to block 2's QP with a value that would
  change block 2's decision, and only it is certain to be refused.
- ``core_reset`` resets the core 46,900 cycles after block 1 is sent, which the
  specification's latency figure of T + 47,000 places in block 0's east
  output. Whether block 0 is cut depends on the real latency. The outcome is
  defined either way, because the testbench skips unfinished blocks. Before
  the reset, set B is loaded and committed while blocks 0 and 1 still use set
  A, and STATUS shows ``pair_busy`` set and the commit closed. The wait after
  the swap is 46,900 less the 9,340 cycles that its ring traffic takes in the
  testbench. Set B comes from a second random stream, so the pictures and the
  other sets are the same as in the case without the swap.
- ``reset_min`` writes WADDR in the first ring cycle after a ring reset and
  reads 0 back. That flit is dropped, so no answer comes back for it.
- ``handshake`` resets the core at offsets of 0 to 63 clk cycles after a launch,
  which covers about 4.7 ring cycles and so all four phases of the handshake.
  It then commits set B, sends block 0 and loads set C. The COMMIT write for C
  is a ``ringq`` followed at once by the core reset, so the reset reaches the
  core before the commit's acknowledge can return to the node. Block 1 is sent
  before the reload of set D and new tables and comes out forced. Block 2
  follows the commit of D and is filtered with it.
- ``decisions`` starts with 6,000 cycles of ``noise``, which the model only
  counts as time, since the reset that follows clears all it could have
  changed. LAMBDA and RATE are written twice, the second time with every bit
  inverted, and read back after each pass. Its east file holds ten blocks, but
  the eighth is cut by a reset during its compute and the ninth by a reset
  about 47,000 cycles after its start, near the end of its compute, so the
  bench compares eight. The cost gaps of the compared blocks are 53, 41, 55,
  58, 10, 35, 58 and 0.

Self-test
---------

``python3 -m unittest discover -s model`` runs hand-computed checks of
normalization, the QP plane, one 3 x 3 output, requantization, a head, a
candidate, decision ties, the weight word layout, padding at every edge and
refusals after a commit.

We cross-checked ``workload`` and ``edges`` with a separate script that reads
the weights back from ``program.txt``, pads from the picture formula and runs
the network with different numpy code. All 8,192 east beats agreed.

What the model leaves out
-------------------------

- Cycle timing. The model knows bounds only, and does not predict when a beat
  leaves or when ``block_cycles`` and ``latency_cycles`` are reached.
- Ring flits for other nodes (``hops`` above 0) and answers passing through.
- Scan, clock gating and the memory macros.
- Blocks that violate the west contract.
- STATUS bit 1 (``active_pair``). The model masks it in every read, so the cases
  never check it.
- The clearing of the written-word record by a ring reset. The model keeps the
  record both cleared and kept, and leaves ``set_complete`` unknown where the
  two differ. The cases do not depend on it.

Questions on the specification
------------------------------

- Does a refused launch leave WADDR unchanged? We assume it does, because a
  refused word must be launched again. ``commits`` checks this.
- Do forced blocks count for ``pair_busy`` and ``copy_busy``? The model leaves
  it open and the cases never check those bits while forced blocks are in
  flight.
- After a swapping commit, can a launch arrive after ``commit_open`` clears but
  before ``pair_busy`` shows? We assume not, since the pair in use must never be
  written. ``commits`` relies on it for the launch two ring cycles after the
  commit.
- After ``reset both`` it is open whether the ring node sees the core reset, so
  ``core_reset_seen`` is not checked then.

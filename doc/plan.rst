Izoard-NLF specification
========================

Izoard-NLF is the neural in-loop luma filter of one encode engine of a cloud
transcoder. It takes reconstructed and source luma for each 64 x 64 block from the
west, runs a four-layer INT8 network over the block in four tile engines, chooses
one of nine filter candidates by rate and distortion, and sends the filtered block
east. It runs on ASAP7 at 1.35 GHz (740.7 ps). The ports, the register map and the
resets are in Izoard-NLF interface, which this note uses throughout.

C is the number of MAC columns in an engine, ``MAC_COLUMNS`` in ``nlf_pkg``. It is
8, and the memory plan also allows 4. The block period is T = 704,000 / C cycles,
88,000 at C = 8 (65.2 us), which carries 1080p30 with room to spare.

Levels
------

=======================  ==============  ======================  ===========================
level                    module          instances               sign-off configuration
=======================  ==============  ======================  ===========================
top                      ``nlf_top``     1                       ``signoff/nlf_top.toml``
tile engine (hardened)   ``nlf_engine``  ``u_engine0`` to        ``signoff/nlf_engine.toml``
                                         ``u_engine3``
=======================  ==============  ======================  ===========================

Engine ``u_engineQ`` filters quadrant Q of every block: 0 top-left, 1 top-right,
2 bottom-left, 3 bottom-right. The four engines share one netlist and run in
lockstep, because they follow one schedule token from the top.

Block pipeline
--------------

- The input distributor tags each block on its ``sob`` beat (QP, slice type,
  weight pair, lambda copy, ``params_valid``, and from release 1.1 ``off``) and
  writes the haloed quadrants into the engines' input buffers as the beats
  arrive.
- Each engine has two input buffers. Block n uses buffer ``n mod 2`` of every
  engine, counted from the last core reset.
- A block is ready when its right halo is in place: when the next block of its CTU
  row has been written, or at its own last beat if it is the last of its row.
  The engines take ready blocks in order, one at a time.
- The weight sequencer runs the block: parameter beats, then the four layers and
  the heads, then the distortion sums. Compute takes about 46,000 cycles at C = 8.
- Each engine sends nine distortion sums. The rate-distortion decision adds the
  four quadrants, adds lambda times rate, and returns the candidate to the
  engines.
- The output merger then reads the filtered block from the engines in raster order
  and sends it east as 1024 consecutive beats. Each engine keeps two residual
  buffers, so one block's output overlaps the next block's compute.
- A block's input buffer and residual buffer are free after its last east beat.
  The next writer of that input buffer is block n + 2, so the west contract
  requires block n's last east beat before block n + 2's first west beat.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With blocks T apart, block n is ready when block n + 1 has arrived, about T + 1024
cycles after its start, and its first east beat leaves about T + 47,000 cycles
after its first west beat. At the end of a CTU row the last two blocks are ready
at once, so the last block waits for the one before it, and its latency is about
1024 + 2 x 46,000 = 93,000 cycles. Both are far inside the limit of 3 T = 264,000.

The testbench measures two figures on a sustained run with blocks exactly T apart
over more than one CTU row:

- ``block_cycles``: 1024 plus the largest service time. A block's service runs
  from its ready beat, or from the previous block's first east beat if that is
  later, to its own last east beat. It must not exceed T.
- ``latency_cycles``: the largest time from a block's first west beat to its first
  east beat. It must not exceed 3 T.

Filter-off (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds one bit, ``off``, to the block tag (Izoard-NLF interface,
section Filter-off). The distributor forms it at the capture as bit 95 of the
``sob`` beat AND ``off_enable``, which reaches ``clk`` from the CONTROL register
through the synchronizer ``u_off_sync``. The bit travels with the tag to the
decision and acts there only (Distortion and decision below). The engines, the
sequencer's schedule and the merger are unchanged. Every block is still computed
and decided, so the block period, the latency and the east stream's timing are
exactly those of 1.0, and ``block_cycles`` and ``latency_cycles`` must equal
1.0's.

Each copy of ``off`` sits beside the tag register that it follows and takes that
register's reset, so a core reset treats ``off`` like the rest of the tag. With
CONTROL the release adds 12 flops:

=======================================  ===================  =============  ==========
flop                                     beside               clock          reset
=======================================  ===================  =============  ==========
``u_in_dist.port_data[95]``              west port register   ``clk``        none
``u_in_dist.u_frame.store_off[0..1]``    ``tag_store[0..1]``  gated ``clk``  none
``u_in_dist.u_frame.ready_off``          ``ready_tag``        gated ``clk``  none
``u_weight_seq.queue_off[0..1]``         ``queue_tag[0..1]``  ``clk``        core reset
``u_weight_seq.compute_off``             ``compute_tag``      ``clk``        core reset
``u_rd_decision.entry_off[0..1]``        ``tag_entry[0..1]``  ``clk``        none
``u_ring_node.off_enable``               CONTROL bit 0        ``ring_clk``   ring reset
``u_off_sync.stage1``, ``u_off_sync.q``  synchronizer         ``clk``        none
=======================================  ===================  =============  ==========

The gated ``clk`` is the clock behind the distributor's gate. The tag copies
without a reset are read only under valid bits that a core reset clears. The
output merger needs no copy, because ``forced`` depends on ``params_valid``
alone and the candidate reaches the merger already chosen. The logic is about 25
gates: the AND at the capture, the decision's result select, and the CONTROL
decode, write and read. The new west input also needs an input buffer and its
hold buffers, since ``west_data[95]`` drives nothing in 1.0. All 12 flops are
scan flops.

Halo and padding
----------------

An engine works on its 32 x 32 quadrant and a halo of 4 samples all round, 40 x 40
samples of reconstructed luma. Source luma is needed for the 32 x 32 core only.
The value of a halo sample is defined on the picture:

- Columns left of the picture or right of it take the value of the picture's first
  or last column (replication).
- Rows above the block come from the CTU row above, held in the line store, or
  repeat the block's row 0 in the first CTU row of a picture.
- Rows below the block (the bottom halo of quadrants 2 and 3) never wait for the
  next CTU row: they repeat the block's last picture row. This is the padding at
  the CTU-row virtual boundary.
- Rows of the block at or below ``8 x rows`` (the picture's bottom edge inside the
  block) are replaced by the last picture row of the block, whatever the west beats
  carried there.
- The right halo of quadrants 1 and 3 comes from the first four columns of the next
  block of the row, and the left halo of quadrants 0 and 2 from the last four
  columns of the previous block, corners included. For the first and last blocks
  of a row, replication applies.

In block coordinates, with P = ``8 x rows`` picture rows, the padded
reconstructed sample at (x, y) for x from -4 to 67 and y from -4 to 67 is the
picture sample at column ``clamp(64 bx + x, 0, W - 1)`` and row:

- ``64 by + min(y, P - 1)`` for y of 0 or more,
- ``64 by + y`` for y below 0, unless the block is in the first CTU row, in which
  case ``64 by``.

The line store holds the last four rows of the previous CTU row for pictures up to
4,096 samples wide. The left-halo store holds the previous block's last four
columns for rows -4 to 63.

Network
-------

Every quadrant runs the same network with the parameters of its block's weight set.
All values are integers. ``>>>`` is an arithmetic shift right (floor), ``clip(v,
a, b)`` limits v to [a, b], and ``sat8`` is ``clip(v, -128, 127)``.

Inputs
~~~~~~

Activations are vectors of eight INT8 lanes. For each padded sample R at (x, y),
-4 to 35 in quadrant coordinates, the layer 1 input is:

- lane 0: ``(R >> 2) - 128``, normalized luma;
- lane 1: the QP plane value ``plane``, the same for every sample of the block;
- lanes 2 to 7: 0.

QP conditioning, for block QP ``q`` (0 to 63) and slice type ``s``:

- ``plane = sat8(((q x g[s]) >>> 2) + o[s])``
- ``offset[l] = (q - 32) x k[s][l]`` for layers l = 1 to 4.

Layers
~~~~~~

Layer l (1 to 4) is a 3 x 3 convolution without padding from eight channels to
eight: 40 x 40 inputs give 38 x 38 outputs, then 36, 34 and 32. For output channel
c at (x, y):

- ``acc = sum over dy, dx in 0..2 and i in 0..7 of w[l][3 dy + dx][c][i] x a[y + dy][x + dx][i]``
- ``v = acc + bias[l][c] + offset[l]``
- ``r = (v x m[l][c]) >>> sh[l]``
- output ``max(sat8(r), 0)``, so every hidden activation is 0 to 127.

The products are 16 bits, the sum of 72 of them with bias and offset fits 24 bits,
and ``v x m`` fits 32 bits.

Heads
~~~~~

The two heads are 1 x 1 convolutions of the layer 4 output ``a4`` (32 x 32 x 8)
to one residual each, for head h = 0 and 1:

- ``t = sum over c of wh[h][c] x a4[c] + bh[h]``
- ``res[h] = sat8((t x mh[h]) >>> shh[h])``

Candidates
~~~~~~~~~~

Candidate 0 is filter-off: the reconstructed sample R. Candidate ``1 + 4 h + j``
(head h, scale j from 0 to 3) is

``clip(R + ((res[h] x scale[h][j]) >>> 4), 0, 1023)``

where R is the padded reconstructed sample at the same place.

Distortion and decision
~~~~~~~~~~~~~~~~~~~~~~~

Each engine sums, for each candidate k, the squared difference between the
candidate and the source sample over the core samples that lie in the picture
(block rows below P). The sum fits 30 bits. The decision adds the four quadrants
(32 bits) and takes

``cost[k] = D[k] + lambda[q] x rate[k]``

with lambda and rates from the block's lambda copy (16-bit unsigned each). The
candidate with the least cost wins, the lower index on a tie. A block tagged with
``params_valid`` clear takes candidate 0.

Release 1.1 adds the tag's ``off`` bit to the choice. The decision's result
select is ``params_valid`` AND NOT ``off``, while ``forced`` still follows
``params_valid`` alone:

================  =========  ===========  ========  ===========
``params_valid``  ``off``    candidate    forced    release
================  =========  ===========  ========  ===========
0                 any        0            1         1.0 and 1.1
1                 1          0            0         1.1
1                 0          least cost   0         1.0 and 1.1
================  =========  ===========  ========  ===========

In 1.0 the tag has no ``off`` bit, and the last row applies to every block with
``params_valid`` set.

Weight set
~~~~~~~~~~

A weight set is 64 words of 512 bits, written over the ring (Izoard-NLF
interface, Loading weights). Words 0 to 38 are used, and a set is complete when all
of them have been written since the last weight switch. Signed fields are two's
complement.

======  ==================  ==============================  =======
word    field               low bit                         type
======  ==================  ==============================  =======
0-35    ``w[l][t][c][i]``   ``64 c + 8 i`` of word          INT8
                            ``9 (l - 1) + t``
36      ``bias[l][c]``      ``16 (8 (l - 1) + c)``          INT16
37      ``m[l][c]``         ``8 (8 (l - 1) + c)``           UINT8
37      ``sh[l]``           ``256 + 8 (l - 1)``             UINT5
37      ``wh[h][c]``        ``288 + 8 (8 h + c)``           INT8
37      ``bh[h]``           ``416 + 16 h``                  INT16
37      ``mh[h]``           ``448 + 8 h``                   UINT8
37      ``shh[h]``          ``464 + 8 h``                   UINT5
38      ``scale[h][j]``     ``8 (4 h + j)``                 INT8
38      ``g[s]``            ``64 + 8 s``                    INT8
38      ``o[s]``            ``96 + 8 s``                    INT8
38      ``k[s][l]``         ``128 + 8 (4 s + l - 1)``       INT8
======  ==================  ==============================  =======

A field runs from its low bit upwards for its type's width, so ``bias[2][3]``
occupies bits 191 to 176 of word 36. Unused bits are ignored. Tap ``t = 3 dy +
dx``, and output channel c is the MAC column that uses the weight at C = 8.

Units
-----

=====================  ===================  ============================================
unit                   module               job
=====================  ===================  ============================================
input distributor      ``nlf_in_dist``      west port registers, framing, block tags,
                                            quadrant split, halo from the line store and
                                            the left-halo store, padding, writes to the
                                            four engines, ready events
QP conditioning        ``nlf_qp_cond``      ``plane`` and ``offset[l]`` from the block's
                                            QP and slice type
weight sequencer       ``nlf_weight_seq``   the schedule: reads one 512-bit word a cycle
                                            from the block's pair and broadcasts it with
                                            the schedule token through four station
                                            copies, one per engine
rate-distortion        ``nlf_rd_decision``  sums 4 x 9 distortions, adds lambda x rate,
decision                                    returns the minimum
output merger          ``nlf_out_merge``    read requests to the engines in raster
                                            order, east port registers
register ring node     ``nlf_ring_node``    ``ring_clk`` domain: flits, registers,
                                            weight staging, crossings into ``clk``
parameter store        ``nlf_param_store``  ``clk`` side of the crossings: weight
                                            writes, commits, epochs, lambda copies
tile engine            ``nlf_engine``       see below
=====================  ===================  ============================================

Wrappers stand between the logic and every macro, clock gate and synchronizer:
``nlf_sram_256x64``, ``nlf_sram_64x256``, ``nlf_sram_2048x39``,
``nlf_rf_128x64``, ``nlf_clock_gate``, ``nlf_sync`` and ``nlf_reset_sync``. The
clock gate's enable is the functional enable or the domain's reset, so a
synchronous reset reaches the flops behind a closed gate, and its test enable is
``scan_en``.

Tile engine
-----------

The engine holds no schedule of its own. Each cycle the weight bus brings a token
and, for compute tokens, 64 C weight bits. A MAC column takes eight INT8
activations and eight INT8 weights a cycle and builds one output channel: operand
registers, eight 16-bit products, a two-stage adder tree and a 24-bit
accumulator. At C = 8 the eight columns make one pixel of all eight channels in
nine cycles, one tap a cycle. At C = 4 a pixel takes two passes.

The layers are fused by rows. Each layer input has a three-row line buffer (one
256 x 64 macro), written one pixel word (eight channels) at a time. Layer 1 reads
its own line buffer, which the engine fills from the input buffer. After each row
of layer l, layer l + 1 computes the row that has just become possible, so three
rows of each layer input are enough. The heads run beside layer 4, and SSE takes
one candidate a cycle while layer 4 spends nine cycles a pixel.

Engine ports
~~~~~~~~~~~~

========================  ===  =====  ==========================================================
port                      dir  width  use
========================  ===  =====  ==========================================================
``clk``                   in   1      core clock
``rst_n``                 in   1      synchronous reset from the top's reset pipeline
``scan_en``               in   1      scan shift enable
``scan_in``               in   8      chain inputs
``scan_out``              out  8      chain outputs
``wt_valid``              in   1      a token is on the bus
``wt_token``              in   26     schedule token
``wt_data``               in   64 C   weights or a parameter beat
``qw_valid``              in   1      input buffer write
``qw_buffer``             in   1      which input buffer
``qw_addr``               in   9      word in the buffer
``qw_data``               in   64     word
``qw_rows``               in   6      quadrant rows in the picture, 0 to 32, kept per buffer
``dist_valid``            out  1      nine beats, candidate 0 first
``dist_sum``              out  30     quadrant distortion of one candidate
``dec_valid``             in   1      candidate returned
``dec_buffer``            in   1      residual buffer of the block
``dec_candidate``         in   4      0 to 8
``fo_req_valid``          in   1      filtered output request
``fo_req_in_buffer``      in   1      input buffer of the block
``fo_req_res_buffer`` in       1      residual buffer of the block
``fo_req_beat``           in   8      quadrant beat: row in 7:3, four-sample group in 2:0
``fo_valid``              out  1      answer, a fixed number of cycles after the request
``fo_data``               out  40     four filtered samples, leftmost in 9:0
========================  ===  =====  ==========================================================

Every data port is registered inside the engine next to its pin. ``clk``,
``rst_n`` and ``scan_en`` are not.

Input buffer layout
~~~~~~~~~~~~~~~~~~~

Each input buffer is 512 words of 64 bits in two macros (word ``a`` in macro
``a[8]``). Samples are 10 bits, sample ``j`` of a word in bits ``10 j + 9 : 10 j``,
unused bits 0.

=================  ===============================  ===========================================
words              content                          samples
=================  ===============================  ===========================================
``8 r + 0``        recon, halo row r (0 to 39),     quadrant columns -4 to -1
                   quadrant row ``r - 4``
``8 r + w``        recon, w from 1 to 6             columns ``6 (w - 1)`` to ``6 (w - 1) + 5``,
                                                    word 6 holding only columns 30 and 31
``8 r + 7``        recon                            columns 32 to 35
``320 + 6 r + w``  source, row r (0 to 31),         columns ``6 w`` to ``6 w + 5``, word 5
                   w from 0 to 5                    holding only columns 30 and 31
=================  ===============================  ===========================================

The distributor writes every recon word already padded.

Memories
--------

================  ======================  =====  ==============================================
group             macro                   count  use
================  ======================  =====  ==============================================
input buffers     ``fakeram_256x64``      4      per engine, two buffers of two macros
line buffers      ``fakeram_256x64``      4      per engine, three rows of each layer input
residuals         ``fakeram_256x64``      2      per engine, 1024 pixels x 2 heads x 8 bits
weight sets       ``fakeram7_64x256``     4      two pairs, each pair one set of 64 x 512 bits
line store        ``fakeram7_2048x39``    3      four halo lines of a 4,096-wide picture, three
                                                 samples a word
left-halo store   ``fakeregfile_128x64``  1      68 rows of four samples, both ports on ``clk``
================  ======================  =====  ==============================================

The kit's SRAM views are typical only, so timing through them carries a 10%
derate and every figure that rests on them is an estimate.

Clocks and resets
-----------------

============  ===========  ===========  ==========================================
clock         func         shift        source
============  ===========  ===========  ==========================================
``clk``       740.7 ps     10 ns        south edge, centre of the south channel
``ring_clk``  10 ns        10 ns        north edge, asynchronous to ``clk``
============  ===========  ===========  ==========================================

Uncertainty is 22 ps for setup and 10 ps for hold, with 5% OCV on cells and nets
and 10% on the SRAMs, whose views are typical only. Timing is signed off at SS
(0.63 V, 100 C) for setup and hold and at FF for hold. TT gives power and IR drop.

- ``clk`` runs north from the south channel unbuffered, and is buffered and
  branched in the spine. Each engine's clock pin sits at the inner end of its
  spine-facing edge, near the branch point.
- Insertion is budgeted at 150 ps to an engine pin and 300 ps inside an engine,
  with the top's sinks balanced to the engines' sinks, against a limit of 650 ps.
  Skew is built to 40 ps inside an engine (limit 60) and 90 ps over both levels
  (limit 120).
- SRAM clock pins are sinks of the balanced register tree, each on a leaf of its
  own, and the post-route ECO sizes each SRAM's last buffer to the flops' mean
  arrival on extracted wires. From release 1.2 the engine SRAMs and the weight
  macros sit behind clock gates of their own (section SRAM clock gating).
- Each of the four station copies drives one engine, and its clock branch is
  tuned to that engine's input registers.
- The engines take their synchronous reset from a registered pipeline of equal
  depth to all four.

Clock tree plan
~~~~~~~~~~~~~~~

=========================  ==========================================  ==========================================
item                       ``nlf_engine``                              ``nlf_top``
=========================  ==========================================  ==========================================
entry                      ``clk`` pin on M3 at the east end of the    ``clk`` pin on M5 at the centre of the
                           south edge, next to the spine               south channel, unbuffered to the spine
root                       ``BUFx16f_ASAP7_75t_SL`` near the pin       ``BUFx16f_ASAP7_75t_SL`` in the spine
tree buffers               ``BUFx12f_ASAP7_75t_SL``, estimated on M5   ``BUFx12f_ASAP7_75t_SL``, estimated on M5
                           wires, built to 40 ps of skew               wires, built to 40 ps among the top's sinks
levels                     7 to 8 stages to a flop, 6 to 7 to an SRAM  11 to 13 stages to a flop, 5 to 12 to a
                                                                       macro pin
clock-gate copies          one SLVT ``ICGx1`` copy for each 400 flops  the same, and a copy of its own for a leaf
                           of a gate, placed among its flops           that stays late behind a gate
SRAM sinks                 the ten macros' ``clk`` pins, each behind   the nine clock pins of the eight macros
                           its own gate and driver, tapped and sized   (the register file has ``rclk`` and
                           by the flow's clock scripts (release 1.2)   ``wclk``); the four weight macros behind
                                                                       gates of their own as in the engine
engine sinks               none                                        each engine pin is padded so that the middle
                                                                       of the engine view's insertion range
                                                                       (``min_clock_tree_path`` to
                                                                       ``max_clock_tree_path``) falls on the
                                                                       median arrival of the top's flops
routing                    M2 to M6; root nets at double spacing       M2 to M7; root nets at double spacing
                           (the tree builder's default rule)           (the tree builder's default rule)
slew                       60 ps at TT at every register clock pin     the same
=========================  ==========================================  ==========================================

Every crossing between ``clk`` and ``ring_clk`` is a two-stage synchronizer on a
level, or data held stable by its sender and taken by the receiver under a
synchronized request. They are listed, with each reset case, in the crossing
notes (Izoard-NLF clock-domain crossings).

Scan and clock gating
---------------------

Full scan in ``shift`` mode, with ``scan_en`` and ``scan_mode`` at 1. Each chain
stays in one clock domain, so no lockup latch is needed. Each engine has 8 chains,
and the top has 6 chains on ``clk`` and 2 on ``ring_clk``, each at most 2,000
flops. Only the reset synchronizers are non-scan, because the kit's scan flops have
no asynchronous reset. Coarse clock gates stop the MAC columns, SSE and the
distributor between blocks.

The core is quiet from 256 cycles after the last west beat, the last east beat or
the release of a core reset, whichever comes last, while no block that has been
sent waits to leave east. In a quiet core the enables of the distributor's clock
gate and of both gates of every engine are low, and so is the enable of every
engine SRAM and of each line-store macro. The distributor's gate opens on a
block's first beat and closes about 80 cycles after its last, and an engine's
gates close about 130 cycles after its last token. The weight sets and the
parameter store are left out, because ring writes reach them at any time.

SRAM clock gating (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine SRAM and each weight macro is clocked only in the cycles in which
its chip enable is high. An SRAM's clock pin takes 1.345 pJ on every edge,
enabled or not, and on the workload the enables are high in under 16% of
cycles in the engines (Izoard-NLF power). The line-store macros already sit
behind the distributor's gate, and the left-halo store draws little, so both
keep their clocks.

- The wrapper (``nlf_sram_256x64``, ``nlf_sram_64x256``) holds the chip-enable
  flop and a clock gate of its own (``nlf_sram_clock_gate``). The flop drives
  the macro's ``ce_in`` and the gate's enable with no logic between, so the
  enable path has the whole period less the gate's setup and its lead over the
  macro's pin.
- The enable is decoded one cycle ahead, from the next state of the valids that
  decoded it in 1.1. The input buffer's writes come through the engine's port
  registers, so their early enable is decoded from the ``qw_*`` pins. Address,
  write enable and write data keep their cycle, and every macro sees the same
  accesses as in 1.1.
- The gate has no reset term, because a macro holds no state that a reset must
  clear. Its test enable is ``scan_en``, so in ``shift`` every macro is clocked
  as in 1.1.
- A macro keeps its read data while its clock is stopped, as it does with its
  chip enable low, so nothing downstream changes.
- The macro's clock pin, not the gate, is the balanced sink of the tree. Each
  gate is a large gate cell that drives the pin's 25 fF itself, beside the
  macro, fed by a driver buffer at the mouth of the macro channel. The driver
  hangs from the tree node that lands the pin on the flops' mean arrival at SS
  and FF, one gate-plus-driver delay ahead of the flops, and the post-route
  stage stops the flow when a pin ends more than 5 ps from that mean.

Floorplan
---------

The die is a rectangle of about 1.6:1 with its long axis west to east, about
527 x 328 um at the start, and the engine about 205 x 134 um at 62% utilization.
The first synthesis corrects both, and the outline is then frozen.

- West strip (x 5 to 85): the three line-store macros upright with their pins to
  the east, the left-halo store, the input distributor, and the ring node at the
  north end under the ring pins.
- Spine (y 139 to 189), from the west strip to the east strip: the four weight
  macros upright in its west part, in mirrored pairs whose pins face shared
  channels, the station copies at the centre under the engines' weight pins, then
  the sequencer, QP conditioning, decision and merger, with the pipeline registers
  of the engine ports.
- Engines: ``u_engine0`` north-west in R0, ``u_engine1`` north-east in MY,
  ``u_engine2`` south-west in MX and ``u_engine3`` south-east in R180, so every
  engine faces the spine with the same edge and has its inner end at the
  channels.
- Plain channels of 12 um between the west and east engines, north and south of
  the spine (x 290 to 302), with placement blocked. The south channel carries the
  clock trunk, the resets and scan.
- East strip (x 507 to 522): the east port registers.
- Inside an engine the ten macros stand upright along the edge away from the
  spine, in mirrored pairs whose pins face shared channels, with room there for
  hold buffers. The MAC columns sit in the middle, the port registers along the
  spine edge, and the weight pins in the 60 um nearest the inner end.
- Pins: west input on the west edge, east output on the east edge, ring on the
  north edge, clock, resets and scan on the south edge.
- Layers: engines route and strap on M1 to M6 with supply pins on M6. The top
  routes signals up to M7, straps on M8 and M9, and runs M7 straps at a regular
  pitch over every engine to reach its M6 pins.

Power
-----

The 3% static drop is shared as 0.5% inside an engine and 2.5% at the top, each per
rail, because the engines draw about 2.3 W/mm2 against about 0.7 W/mm2 elsewhere.
The top is fed at pad-sized bump sites on M9, at most 45 um apart on each rail.
Each macro carries a fixed power: 1.5 mW a 256 x 64, 3 mW a 64 x 256, 2 mW a
2048 x 39 and 1 mW the 128 x 64. We expect about 0.3 W in all.

Budgets
-------

==============================  ==================================  =========  =========================
item                            plan                                limit      measured by
==============================  ==================================  =========  =========================
weight read to MAC operand      4 cycles                            5 cycles   netlist script
engine ports                    top 60%, engine 40% of the period,             engine SDC, flat timing
                                20 ps minimum each side
top ports                       west 330 ps, east 300 ps, ring      same       locked limits
                                5 ns, from the mean clock arrival
hold buffers                    under 5% of cell area               7%         script
SLVT                            under 25% of cells                  32%        script
cells                           engine 62,000, top 30,000           limits     synthesis
utilization, channels           62%, 12 um                          same       floorplan script
clock insertion, skew           450 ps, 40 and 90 ps                650, 60,   clock arrival table
                                                                    120 ps
IR drop per rail                engine 0.5%, top 2.5%               3%         sign-off at each level
==============================  ==================================  =========  =========================

Sizes
~~~~~

- The engine's first estimate is 62,000 cells, of which 12,800 are scan flops at
  0.36 um2 (4,670 um2) and 49,200 other cells at 0.095 um2 (4,670 um2), plus 8%
  growth through the flow and ten macros of 16.72 x 42 um (7,020 um2). At 62%
  that is 27,500 um2, 205 x 134 um.
- The die holds four engines, two 12 um channels, the west and east strips and
  the 50 um spine: 2 x 205 + 12 + 80 + 15 + margins = 527 um wide and
  2 x 134 + 50 + margins = 328 um high.
- The weight path at 1.35 GHz: a 64 x 256 read at SS is about 200 ps with its
  derate, and the spine wire from the west part to the centre about 150 ps, so the
  SRAM-to-station stage meets the period with about 480 ps used.

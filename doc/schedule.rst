Schedule and tile engine
========================

The weight sequencer holds the only schedule of the filter. Every cycle of a
block it may send one 26-bit token, and two cycles later the weight word that
belongs to it, to all four engines through the station copies. An engine decodes
the token and does what it says, so the four engines stay in lockstep without any
state of their own that could drift. The token runs ahead of its weights
(``TOKEN_LEAD`` = 2) so that the engine can fetch the activation from a line
buffer while the weights travel.

Schedule token
--------------

The token is ``token_t`` in ``nlf_pkg``. It had six spare bits (31:26) up to
run 8; the design review (doc/design_review.rst, finding T1) removed them with
the 24 station flops that carried them, in the first rebuild after the RTL freeze.

=======  ==============  ==========================================================
bits     field           use
=======  ==============  ==========================================================
2:0      ``op``          operation, see below
3        ``in_buffer``   input buffer of the block
4        ``res_buffer``  residual buffer of the block
6:5      ``layer``       layer - 1 (``OP_MAC``), beat (``OP_PARAM``)
10:7     ``tap``         3 dy + dx (``OP_MAC``), candidate (``OP_DIST``)
16:11    ``column``      output column (``OP_MAC``), input column (``OP_FILL``)
18:17    ``slot``        line buffer slot of the output row, row mod 3
24:19    ``row``         output row (``OP_MAC``), input row (``OP_FILL``)
25       ``pass``        channel half at four columns, word half of a beat
=======  ==============  ==========================================================

============  =====  ==============================================================
op            code   what the engine does
============  =====  ==============================================================
``OP_IDLE``   0      nothing (the sequencer also drops ``wt_valid``)
``OP_PARAM``  1      loads the parameter beat that arrives two cycles later
``OP_FILL``   2      copies one input sample into the layer 1 line buffer
``OP_MAC``    3      one tap of one pixel on all columns
``OP_DIST``   4      puts the sum of candidate ``tap`` on ``dist_sum``
============  =====  ==============================================================

A block starts with four parameter beats: weight words 36, 37 and 38, then the QP
beat from ``nlf_qp_cond``. At four columns each weight word takes two beats, one
per half, told apart by ``pass``. The QP beat is our own format:

===============  =============================================
bits             field
===============  =============================================
7:0              ``plane``
16 l + 15:16 l   ``offset[l]`` for l = 1 to 4, sign-extended
===============  =============================================

The beat of word 36 also clears the SSE sums. The scales of word 38 are kept per
residual buffer, because the output port still reads the previous block while the
next one computes.

Block schedule
--------------

The layers are fused by rows. The schedule runs in steps u = 0 to 43. In step u,
layer l computes its output row u - 3 l, if that row exists, and the fill then
loads input row u into the layer 1 line buffer. Every row lands in slot u mod 3 of
its line buffer, so one slot counter serves all layers.

Within a step the layers run from the top down: layer 4, 3, 2, 1, then the fill.
Each layer therefore reads its three input rows before the layer below it
overwrites the oldest of them, and the last writes of a layer, which land about 22
cycles after its last token, go to a line buffer that the next segment does not
read. A row needs a bubble only where a segment reads the line buffer that the
segment just before it wrote. That happens at the fill to layer 1 in steps 3 to 5
and at layer 3 to layer 4 in step 43. The sequencer inserts 24 idle cycles there.

Each pixel of layer l takes nine ``OP_MAC`` tokens, one per tap, with taps in the
order ``t = 3 dy + dx``. At four columns the nine taps run twice, ``pass`` 0 for
channels 0 to 3 and ``pass`` 1 for channels 4 to 7. After the last step the
sequencer waits 80 cycles for the last SSE sums and sends nine ``OP_DIST``
tokens.

==========================  ===========  ===========
cycles of a block           8 columns    4 columns
==========================  ===========  ===========
parameter beats             8            10
MAC tokens                  44,280       88,560
fill tokens                 1,600        1,600
segment starts              220          220
bubbles                     96           96
drain and distortions       89           89
dist_valid latency          2            2
total, measured             46,295       90,577
==========================  ===========  ===========

Sequencer control
~~~~~~~~~~~~~~~~~

Ready blocks queue in order, two at most. A block starts when the schedule is idle
and the residual buffer it will use is free. Residual buffers alternate from 0
after reset. A buffer becomes busy at the start of its block and free again on
``done_valid`` with its index. The start pulses ``compute_valid``,
``compute_tag`` and ``compute_res_buffer`` once.

The sequencer reads pair ``tag.pair``: macro 2 p for bits 255:0 and 2 p + 1 for
bits 511:256. At four columns it reads only the half that the beat or pass needs.
Ring writes (``wmem_*``) go to both macros of ``wmem_pair``. They never meet a
read, because the parameter store writes only the pair that no block uses.

Engine pipeline
---------------

Cycles count from the token in the engine's port register (``wt_in_token``), cycle
T. The weight path from the macro output has four registers: the station copy
(``u_station*``), the engine input register ``wt_in_data``, the column weight
register ``weight_reg`` and the operand register ``weight_op``.

=====  ===================================================================
cycle  pixel of layer l
=====  ===================================================================
T      tap decoded, line buffer address built
T+1    line buffer address register, macro read
T+2    macro output, weights in ``wt_in_data``
T+3    activation register, column weight register
T+4    operand registers
T+5    eight 16-bit products
T+6    two sums of four (two adder levels)
T+7    sum of eight
T+8    accumulator, result held for nine cycles after the last tap
T+9    first channel into requantization, one channel a cycle
T+17   last channel: bias and QP offset
T+18   multiplier, two 12 x 8 halves
T+19   product
T+20   shift, clip to 0 to 127
T+21   pixel word complete
T+22   line buffer write (layers 1 to 3)
=====  ===================================================================

For layer 4 the requantized channels go to the heads instead, one a cycle. The
head sums are final at T+23, the residuals at T+27. The recon and source samples
for SSE are read from the input buffer at T+24 and T+25. SSE then spends one cycle
on each candidate, and the last sum of the pixel lands at about T+41. Residuals
are written one word per four pixels.

The filtered output port answers a request at the pins in cycle t with data at the
pins in cycle t + ``FO_LATENCY`` (6): port register, address register, macro
output, sample select, scaled residual, clip into the output register. A group of
four samples can straddle two six-sample recon words, so the port keeps the last
two samples of the previous request's word. This relies on the eight requests of
a row arriving in order. Filter-off (candidate 0) bypasses the multiplier and
sends the recon samples unchanged.

``dist_valid`` follows an ``OP_DIST`` token in ``wt_in_token`` by one cycle.

Memories
~~~~~~~~

===============  =========================================  ========================================
memory           written                                    read
===============  =========================================  ========================================
input buffers    ``qw_*`` port, word ``a`` of buffer b in   fill (``OP_FILL``), SSE recon and source
(4 macros)       macro 2 b + a[8]                           beside layer 4, the output port
line buffer 1    fill, address ``{slot, column}``           layer 1
line buffers     pixel words of layers 1 to 3               layers 2 to 4
2 to 4
residuals        heads, address ``8 row + column / 4``,     output port
(2 macros)       pixel p head h in 16 p + 8 h
weight sets      ``wmem_*``                                 sequencer, one word a cycle
(4 macros)
===============  =========================================  ========================================

Fill and SSE share one read port of the input buffer, since the fill runs after
layer 1 and SSE runs beside layer 4. The output port reads the other input buffer
and the other residual buffer, because it sends the previous block.

Clock gates
~~~~~~~~~~~

Two gates stop the MAC columns with requantization and heads, and SSE. Their
enable is a register that rises with the first token and stays high for 127
cycles after the last one, which covers the deepest pipeline. The SSE sums are
read by ``OP_DIST`` while the gate is open.

Questions on the specification
------------------------------

- ``qw_rows`` is kept per input buffer, but the specification does not say on
  which write it is taken. We take it on every write to the buffer, so the
  distributor must present the block's value on all of its writes, or at least on
  the last.
- A block tagged with ``params_valid`` clear takes candidate 0, but the
  specification does not say what the engines compute for it. We run the normal
  schedule on the tag's weight pair, whatever it holds. The distortion sums are
  then meaningless and the decision ignores them. Filter-off bypasses the
  residuals, so the output is exactly the recon even if the pair was never
  written.
- The format of the QP beat is not in the specification. We define it above.

Input distributor
=================

The input distributor (``nlf_in_dist``) takes the west stream, frames it into
blocks, tags each block and writes the four haloed quadrants into the engines'
input buffers. It keeps one block row of samples in registers and writes every
buffer word from there on a fixed slot schedule, so the west stream is never
stalled and every write port sees at most one word a cycle. The rows above the
block come from the line store, the left halo from the left-halo store, and the
right halo of the previous block of the row is written while the next block
arrives.

============================  ========================================================
module                        contents
============================  ========================================================
``nlf_in_dist``               west port registers, clock gate, the units below
``nlf_in_frame``              framing, block counter, tags, top halo timing, ready
                              events
``nlf_in_row_buffer``         one block row of recon and source (1,280 flops)
``nlf_in_line_store``         three ``nlf_sram_2048x39`` and the top halo register
``nlf_in_halo_store``         one ``nlf_rf_128x64`` and the two left-halo registers
``nlf_in_quadrant``           the writer of one engine, four instances
============================  ========================================================

Ports
-----

==================  ===  =====  ===============================================
port                dir  width  use
==================  ===  =====  ===============================================
``clk``             in   1      core clock
``rst_n``           in   1      synchronous reset, active low
``scan_en``         in   1      test enable of the clock gate
``west_valid``      in   1      west beat, straight into the port register
``west_data``       in   96     west beat
``cur_pair``        in   1      level, sampled at the ``sob`` beat
``cur_lcopy``       in   1      level, sampled at the ``sob`` beat
``params_valid``    in   1      level, sampled at the ``sob`` beat
``start_valid``     out  1      pulse for every accepted ``sob`` beat
``start_tag``       out  15     tag of that block (``block_tag_t``)
``ready_valid``     out  1      pulse when a block's buffer is complete
``ready_tag``       out  15     tag of that block, in block order
``qw_valid[q]``     out  1      write to engine q
``qw_buffer[q]``    out  1      input buffer
``qw_addr[q]``      out  9      word in the buffer
``qw_data[q]``      out  64     word, bits 63:60 always 0
``qw_rows[q]``      out  6      quadrant rows inside the picture of the written block
==================  ===  =====  ===============================================

Every output comes straight from a register.

Block timeline
--------------

We count block time from the cycle in which the ``sob`` beat sits in the west
port register (tick 0). Beat i is in the port register at tick i, so row y of
the block arrives during ticks 16y to 16y + 15. The counter runs on to tick 1102
and then rests at 0.

==============  ==============================================================
ticks           work
==============  ==============================================================
0               ``sob`` beat: framing decision, tag capture
1               ``start_valid``
4 to 1092       ``qw_*`` writes of block rows 0 to 67 and of the previous
                block's right halo
4 to 18         line store writes of row 0, first CTU row only
592 to 719      top halo: four lines of 32 cycles, one line store line each
964 to 1026     line store writes of rows 60 to 63
1101            ``ready_valid`` for the previous block of the row
1102            ``ready_valid`` for this block, if it is the last of its row,
                and the last busy tick
==============  ==============================================================

A ``sob`` beat is taken only while the counter is idle, so accepted blocks are at
least 1,103 cycles apart. The west contract gives T.

Row buffer and write schedule
-----------------------------

The row buffer holds the 64 recon and 64 source samples of one block row, group
g (four samples) written at tick 16y + g. Each buffer word is written while all
its samples are in the row buffer, that is after its last group has arrived and
before its first group is overwritten by the next row. A slot is decoded at a
phase of the counter, the row buffer is read two ticks later, and the word is on
the ``qw_*`` pins in the tick after that.

=======  ====================  ==================================
phase    quadrants 0 and 2     quadrants 1 and 3
=======  ====================  ==================================
0                              recon 6 of the row before
1        recon 1               recon 7 of the row before
2        recon 2               source 2 of the row before
3        source 0              source 3 of the row before
4        recon 3               source 4 of the row before
5        recon 4               source 5 of the row before
6        source 1              previous block, recon 7
7        recon 5               recon 0
8        recon 6
9        recon 7               recon 1
10       source 2              recon 2
11       source 3              source 0
12       source 4              recon 3
13       source 5              recon 4
14       recon 0               source 1
15                             recon 5
=======  ====================  ==================================

A quadrant writes recon for block rows 0 to 35 (upper) or 28 to 67 (lower) and
source for rows 0 to 31 or 32 to 63. Recon word 7 of the right quadrants
(columns 64 to 67) is written here only for the last block of a row, from column
63. Otherwise the next block writes it from its own columns 0 to 3 at phase 6,
into the other buffer.

Padding below the picture costs nothing extra. The recon half of the row buffer
is not written for rows at or below P = 8 ``rows``, so it keeps row P - 1 for the
rest of the block, and rows 64 to 67 (the bottom halo of quadrants 2 and 3) run
through the same schedule with no west beats. The source half takes the beats as
they come, and source words of rows below the picture carry whatever the west
stream sent. The left-halo register freezes the same way.

Line store
----------

The line store keeps rows 60 to 63 of every block of the CTU row for the next
CTU row. The three macros share one address and act as one 2048 x 117 memory, of
which 80 bits are used: a word holds eight samples, three in macro 0, three in
macro 1 and two in macro 2, each in bits 10j + 9 : 10j from its low end. Unused
bits are written as 0.

===========  =======  ==================================================
addr bits    field    meaning
===========  =======  ==================================================
10:5         column   block column in the row, 0 at the ``row0`` block
4:3          line     block row 60 + line of the CTU row above
2:0          pair     columns 8 pair to 8 pair + 7
===========  =======  ==================================================

Sixty-four columns of 64 samples give the 4,096 samples of a line. The store is
single-port, and reads and writes of a block never meet:

- Writes: one word every second tick while rows 60 to 63 arrive, at ticks
  16y + 2 pair + 4 on the pins.
- Reads: ticks 594 + 32 l to 601 + 32 l for top halo line l, 32 reads per
  block.
- In the first CTU row of a picture the block's row 0 is written to line 0 at
  ticks 4 to 18, and the top halo reads line 0 four times. This gives the
  replication of row 0 above the picture without a second path.

Left-halo store
---------------

The left-halo store holds, for the previous block of the row, columns 60 to 63
of block rows -4 to 63 in entries 0 to 67 (entry y + 4 for row y), already
padded, in bits 39:0 of each word. Rows -4 to -1 are the previous block's top
halo, so they carry the top-left corner.

- Row y is read at tick 16y + 4 and written with the new block's columns at tick
  16y + 17, so each entry is read before it is overwritten.
- Entry l of the top halo (row l - 4) is read at tick 594 + 32 l and written at
  tick 614 + 32 l.

Row phases 4 and 1 against top phases 2 and 6 (modulo 16) keep the two streams
apart on each port.

Top halo
--------

From tick 592 the upper engines are idle, and the rows above the block are
written in four lines of 32 cycles. For line l the distributor reads eight line
store words into the top halo register, reads left-halo entry l, then writes the
eight recon words of halo row l to engines 0 and 1, and finally writes the
previous block's corner (engine 1, word 7 of halo row l, other buffer) and
stores columns 60 to 63 in left-halo entry l.

Halo words
----------

================================  ===============================  ==========================
halo                              source                           written
================================  ===============================  ==========================
rows above, first CTU row         row 0 of the block, via line 0   ticks 592 to 719
rows above, other CTU rows        line store                       ticks 592 to 719
left, first block of a row        column 0 of the same row         with the row
left, other blocks                left-halo store                  with the row
top-left corner                   left-halo entries 0 to 3         ticks 592 to 719
right and top-right, last block   column 63 of the same row        with the row
right and top-right, other        next block, columns 0 to 3       during the next block
rows at or below P, rows 64-67    row P - 1 (frozen row buffer)    with the row, to tick 1092
================================  ===============================  ==========================

Ready events
------------

A block that is not the last of its row is complete once the next block has
written its right halo, which ends at that block's tick 1092. The next block
raises ``ready_valid`` for it at tick 1101. The last block of a row raises its own
at tick 1102, one cycle after its predecessor's, so the events stay in block
order. ``ready_tag`` is read from a two-entry tag store indexed by the input
buffer.

Core reset and framing
----------------------

Reset clears the counter, the valids and the framing state. The first block
after reset takes buffer 0, and buffers alternate from there. Until a ``sob``
beat with ``row0`` and ``ctu0`` set arrives, every beat is dropped. From then on
every ``sob`` beat that finds the counter idle starts a block. A block whose
next block was lost to a reset is never reported ready, and the reset clears it
from the pipeline in any case.

The line store and the left-halo store are not cleared. The first block of a
picture replicates its own rows upward and its own left column, so no content of
either store is used before it has been written after a reset.

Clock gating
------------

Everything behind the port register runs on a clock from ``nlf_clock_gate``,
enabled by the registered ``west_valid`` or a running block. The port register
stays on the free clock, so the gate opens in the cycle the ``sob`` beat reaches
it. Between blocks only the 97 port flops are clocked.

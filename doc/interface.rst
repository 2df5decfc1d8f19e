Izoard-NLF interface
====================

Izoard-NLF is seen from outside through four ports: a valid-only west stream of
reconstructed and source luma, a valid-only east stream of filtered luma, the
register ring on the north edge, and the clock, reset and scan pins on the south
edge. There is no back-pressure anywhere. This note gives every bit of these
ports, the register map behind the ring, the resets, and the outcome wherever two
requests can meet on one resource. The arithmetic and the block pipeline are in
the specification (Izoard-NLF specification), which uses the same names.

Release 1.1 adds a filter-off request for each block and a register that lets the
host accept it. The rules that hold only from 1.1 are marked so. Every other rule
is the same in both releases.

Ports
-----

==================  =====  =====  ============  =============================================
port                dir    width  clock         use
==================  =====  =====  ============  =============================================
``clk``             in     1                    core clock, 1.35 GHz
``rst_n``           in     1      async         core reset, active low
``ring_clk``        in     1                    ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in     1      async         ring reset, active low
``west_valid``      in     1      ``clk``       a west beat is present
``west_data``       in     96     ``clk``       west beat, see below
``east_valid``      out    1      ``clk``       an east beat is present
``east_data``       out    48     ``clk``       east beat, see below
``ring_in_valid``   in     1      ``ring_clk``  a flit is present
``ring_in_data``    in     64     ``ring_clk``  ring flit, see below
``ring_out_valid``  out    1      ``ring_clk``  a flit is present
``ring_out_data``   out    64     ``ring_clk``  forwarded or answered flit
``scan_en``         in     1                    scan shift enable
``scan_mode``       in     1                    test mode, holds synchronized resets inactive
``scan_in``         in     40                   scan chain inputs
``scan_out``        out    40                   scan chain outputs
==================  =====  =====  ============  =============================================

Both clocks run at their rated frequencies or up to 2% slower, with any phase
between them. Figures in ns in this note are at the rated frequencies.

In functional mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is
ignored. Chains 0 to 31 run through the tile engines (chain ``8q + i`` is chain
``i`` of ``u_engineQ``), chains 32 to 37 hold the top's ``clk`` flops and chains
38 and 39 the ``ring_clk`` flops.

West beat
---------

A block is 64 x 64 luma samples, sent as 1024 beats in raster order, four samples a
beat, on consecutive cycles. Beat ``i`` carries row ``i / 16`` and columns
``4 (i mod 16)`` to ``4 (i mod 16) + 3`` of the block.

==========  =====  ===============================================================
bits        name   meaning
==========  =====  ===============================================================
9:0         r0     reconstructed sample, leftmost of the four
19:10       r1     reconstructed sample
29:20       r2     reconstructed sample
39:30       r3     reconstructed sample, rightmost
49:40       s0     source sample, leftmost
59:50       s1     source sample
69:60       s2     source sample
79:70       s3     source sample, rightmost
85:80       qp     block QP, 0 to 63
87:86       slice  slice type: 0 I, 1 P, 2 B, 3 is taken as its own class
88          sob    start of block, 1 on beat 0 of every block and on no other beat
89          row0   first block of a CTU row
90          rowN   last block of a CTU row
91          ctu0   block lies in the first CTU row of the picture
94:92       rows   picture rows in the block in units of 8, 0 meaning 64
95          off    reserved and ignored in 1.0. In 1.1 it asks for the block to
                   be sent filter-off (see Filter-off)
==========  =====  ===============================================================

Bits 95:80 are read on the ``sob`` beat only. A picture is a sequence of CTU rows,
each a sequence of blocks from ``row0`` to ``rowN``. Every CTU row of a picture has
the same number of blocks, 1 to 64, and the next picture may have another. A
block with ``row0`` and ``ctu0`` both set is the first block of a picture.
``rows`` is below 8 only in the last CTU row of a picture whose height is not a
multiple of 64 (7 for 1080 lines).

The west contract, held by every user and asserted by the testbench:

- Each block is 1024 beats on consecutive cycles, starting with ``sob``.
- Block starts are at least T cycles apart, where T = 704,000 / ``MAC_COLUMNS``
  (88,000 at eight columns).
- The next block of a CTU row starts within 2.4 T of the previous one.
- The last east beat of block n comes before the first west beat of block n + 2.
  The design gives this when the first two rules hold; the testbench asserts it.
- A core reset drops every block in flight, and the rules count afresh from it,
  so a picture may start on the first edge that takes beats.

East beat
---------

The east stream sends each block as 1024 beats on consecutive cycles, in the same
raster order as the west stream, in block order.

==========  =========  ===========================================================
bits        name       meaning
==========  =========  ===========================================================
9:0         f0         filtered sample, leftmost
19:10       f1         filtered sample
29:20       f2         filtered sample
39:30       f3         filtered sample, rightmost
43:40       candidate  the block's candidate, 0 to 8 (0 is filter-off)
44          sob        first beat of the block
45          eob        last beat of the block
46          forced     the block was filtered with no valid parameter set, so
                       candidate 0 was forced
47          --         0
==========  =========  ===========================================================

Rows of the block below the picture (``rows`` below 8) are still sent, filtered
from the padded samples. Users drop them.

Ring flit
---------

The ring is a daisy chain on ``ring_clk``. Every valid flit that enters is sent on
exactly one ``ring_clk`` cycle later, changed as below, so the ring never stalls.

==========  ========  ==============================================================
bits        name      meaning
==========  ========  ==============================================================
31:0        data      write data, or read data in an answer
39:32       --        0 in requests, copied through
55:40       address   register address (32-bit registers)
61:56       hops      nodes to pass before the target
62          write     1 write, 0 read
63          answer    1 once a node has taken the flit
==========  ========  ==============================================================

A flit with ``answer`` set is forwarded unchanged. A flit with ``hops`` above 0
is forwarded with ``hops`` reduced by one. A flit with ``hops`` at 0 is taken by
this node. A write is carried out and the flit is forwarded as an answer with its
data unchanged. A read is forwarded as an answer whose data is the register's
value. The node is one hop, so a host addresses it with ``hops`` equal to the
number of nodes ahead of it.

Registers
---------

Unmapped addresses read 0 and ignore writes. Reserved bits read 0.

=============  =========  ======  ====================================================
address        name       access  content
=============  =========  ======  ====================================================
0x0000         ID         RO      0x4E4C4631
0x0001         STATUS     RO      see below
0x0002         CLEAR      W       a 1 in bits 11:8 clears that sticky status bit
0x0003         COMMIT     W       a write with bit 0 set requests a commit
0x0004         CONTROL    RW      0, ``off_enable`` (1.1; unmapped in 1.0)
0x0010         WADDR      RW      5:0, weight word address of the next launch
0x0020-0x002F  WDATA0-15  RW      bits ``32 i + 31 : 32 i`` of the staged weight word;
                                  a write to WDATA15 launches the word
0x0100-0x013F  LAMBDA     RW      15:0, lambda for QP 0 to 63, unsigned
0x0140-0x0148  RATE       RW      15:0, rate of candidates 0 to 8, unsigned
=============  =========  ======  ====================================================

=====  ====================  ======================================================
bit    STATUS field          meaning
=====  ====================  ======================================================
0      params_valid          the core holds a committed, complete parameter set
1      active_pair           weight pair that new blocks use
2      pair_busy             a block in flight still uses the next pair
3      core_in_reset         the core is in reset
4      transfer_open         a weight word is crossing to the core
5      commit_open           a commit is crossing to the core
6      tables_locked         LAMBDA and RATE refuse writes
7      set_complete          words 0 to 38 of the next set were written since the
                             last weight switch
8      core_reset_seen       sticky: set in every ``ring_clk`` cycle in which the
                             node sees ``core_in_reset``, so a CLEAR during a
                             core reset does not clear it
9      launch_refused        sticky: a WDATA15 write was refused
10     table_write_refused   sticky: a LAMBDA or RATE write was refused
11     commit_refused        sticky: a commit was refused
12     copy_busy             a block in flight still uses the lambda copy that the
                             next commit would write
=====  ====================  ======================================================

Bits 0 to 3 and 12 come from the core through synchronizers and lag it by up to three
``ring_clk`` cycles.

Loading weights
~~~~~~~~~~~~~~~

The host writes WADDR, then WDATA0 to WDATA15. The write to WDATA15 launches the
staged word: the node copies the 512 bits and WADDR into a hold register, raises
its request to the core and adds one to WADDR. The core writes the word into the
next weight pair (the pair that new blocks do not use) and acknowledges. Staging
writes are always taken and never touch the hold register, so the host can stage
the next word while one crosses. At 16 ring writes a word the handshake is never
the limit.

A launch is refused, and ``launch_refused`` set, while ``transfer_open``,
``commit_open``, ``pair_busy`` or ``core_in_reset`` is set. A refused word is
lost and must be launched again.

Committing
~~~~~~~~~~

A write to COMMIT with bit 0 set starts a commit. It is refused, and
``commit_refused`` set, while ``commit_open``, ``transfer_open``, ``pair_busy``,
``copy_busy`` or ``core_in_reset`` is set. A taken commit locks LAMBDA and RATE, crosses to the
core, and there, in one ``clk`` cycle:

- LAMBDA and RATE are copied into the ``clk`` copy that no block in flight uses,
  and that copy becomes the one for new blocks.
- If ``set_complete`` was set when the commit was taken, the weight pairs swap,
  ``set_complete`` clears, and ``pair_busy`` rises while any block in flight
  still uses the old pair. Otherwise the weights stay as they are, so a commit of
  lambda and rates alone keeps the current network.
- ``params_valid`` is set if the core now holds a weight set that was complete
  when committed.

The lock is released once the core's acknowledge has returned. Like a word's, a
commit's handshake closes within 16 ``ring_clk`` cycles of its write, so
``commit_open`` clears and the lock is released by then. A table write while the
lock holds is refused and sets ``table_write_refused``.

Epochs
~~~~~~

Each block is tagged on its ``sob`` beat with its QP, slice type, weight pair,
lambda copy and ``params_valid``, and in 1.1 with ``off``. Every later step of
the block uses its tag. A commit takes effect in the ``clk`` cycle after its
copy. A block whose ``sob`` beat arrives at least 8 ``clk`` cycles after the
commit was accepted by the ring node plus 4 ``ring_clk`` cycles, uses the new
parameters. A block that arrived before the COMMIT write keeps the old ones.
Between the two the order is free. A block tagged with ``params_valid`` clear is
sent with candidate 0 and ``forced`` set.

Filter-off (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~

A west sender asks for a block to be sent unfiltered by setting bit 95 on its
``sob`` beat. The core honours the request only while the host has set
``off_enable`` in CONTROL:

=====  ==============  ======================================================
bit    CONTROL field   meaning
=====  ==============  ======================================================
0      off_enable      bit 95 of a ``sob`` beat switches its block off
31:1   --              read 0, writes ignored
=====  ==============  ======================================================

CONTROL is written and read like any other register, and a write to it is never
refused, not even during a core reset. A ring reset clears ``off_enable``. A
core reset leaves it as it is.

A block is captured on the ``clk`` edge after its ``sob`` beat enters the west
port register. At the capture its tag takes ``off``, which is bit 95 of the
``sob`` beat AND ``off_enable`` as the core sees it. A block tagged with ``off``
set is sent with candidate 0 and ``forced`` clear, whatever its costs, so its
east samples are its reconstructed samples. A block tagged with ``params_valid``
clear is still sent with candidate 0 and ``forced`` set, whatever ``off`` is.
All other blocks are decided as in 1.0.

The engines still compute every block and the decision still runs, so the block
period, the latency and the timing of the east stream are exactly those of 1.0.
Only the candidate (east bits 43:40, and with it the filtered samples) and
``forced`` can differ. While ``off_enable`` is clear, bit 95 is ignored as in
1.0. A host that writes no address outside the 1.0 map never sets it, so such a
host and a 1.0 sender see the 1.0 behaviour whatever bit 95 carries.

A CONTROL write reaches the blocks as follows. Let E be the ``ring_clk`` rising
edge at which the node takes the write (the write flit with ``hops`` at 0 on
``ring_in_data`` and ``ring_in_valid`` set), and c1, c2 and c3 the first three
``clk`` rising edges after E:

- a block whose ``sob`` beat is taken by the west port register at c3 or later
  sees the new ``off_enable``;
- a block whose ``sob`` beat is taken at c1 or earlier sees the old value;
- a block whose ``sob`` beat is taken at c2 may see either.

The clear by a ring reset follows the same rule, with E the first ``ring_clk``
rising edge at which ``ring_rst_n`` is asserted. Each block keeps the value it
saw until its last east beat. Because c3 comes at most 2.22 ns after E, every
block whose ``sob`` beat is taken after the next node has taken the write's
answer sees the new value.

Resets
------

Both resets assert asynchronously and release through a two-stage synchronizer
in their own clock domain. ``scan_mode`` holds the synchronized resets inactive.

==============  ===============  =================================================
reset           minimum length   what it does alone
==============  ===============  =================================================
``rst_n``       100 ns           Clears the block pipeline: blocks in flight are
                                 dropped and the east stream stops at once, so the
                                 last block sent may lack ``eob``. Clears
                                 ``params_valid``, so blocks are sent filter-off
                                 until weights are loaded and committed again. The
                                 weight SRAMs and the lambda copies keep their
                                 contents but are no longer trusted. In 1.1
                                 CONTROL keeps its value.
``ring_rst_n``  40 ns            Clears the ring node: staging registers,
                                 addresses, sticky bits and any refused state. The
                                 LAMBDA and RATE registers and the hold register
                                 keep their contents. The tables stay locked and
                                 launches are refused until the core shows no
                                 transfer or commit open. With nothing open,
                                 ``transfer_open``, ``commit_open`` and
                                 ``tables_locked`` read 0 from the fifth
                                 ``ring_clk`` edge after ``ring_rst_n`` rises.
                                 The core keeps its weight sets, lambda and
                                 rates. In 1.1 it also clears ``off_enable``.
==============  ===============  =================================================

The 100 ns of ``rst_n`` cover the core's synchronizer, its reset pipeline to the
engines, the clock gates (which open during reset), and at least four
``ring_clk`` cycles, so that the ring node sees every core reset.

When the ring node sees a core reset it sets ``core_reset_seen``, drops an open
weight transfer or commit, clears ``set_complete``, and releases the table lock.
The core ignores a request that was already high when its reset ended, and
answers only a request that rises afterwards.

No port takes a transfer while the logic behind it is in reset:

- West beats are dropped during a core reset. Those at the first eight ``clk``
  edges after ``rst_n`` rises may be dropped, and every beat from the ninth edge
  on is taken. After a core reset the input distributor drops every beat until
  the ``sob`` beat of the first block of a picture, so that no block is framed
  from part of another and no halo is taken from lines that were lost.
- ``east_valid`` is 0 from the first ``clk`` edge after ``rst_n`` falls.
- Ring flits are dropped during a ring reset. Those at the first four
  ``ring_clk`` edges after ``ring_rst_n`` rises may be dropped, and every flit
  from the fifth edge on is taken. ``ring_out_valid`` is 0 from the first
  ``ring_clk`` edge after ``ring_rst_n`` falls.
- Launches and commits are refused while ``core_in_reset`` is set.

Requests that meet
------------------

Rows marked 1.1 hold from release 1.1 on.

=====================================  ==============================================
requests                               outcome
=====================================  ==============================================
ring weight write and sequencer read   Never meet. A word is written only into the
of one weight macro                    next pair, and only while no block in flight
                                       uses it (``pair_busy`` clear).
commit and a block in flight           The block keeps the parameters of its tag.
                                       Blocks whose ``sob`` follows the commit as
                                       given under Epochs take the new ones.
second commit before the first is      Refused, ``commit_refused`` set; the first
done                                   commit stands.
weight launch after a commit that      Refused while ``pair_busy`` is set, so the
swapped the pairs                      pair still in use is never written.
LAMBDA or RATE write during a commit   Refused, ``table_write_refused`` set; the core
                                       copies the values from before the commit.
launch during an open transfer         Refused, ``launch_refused`` set.
west beat during core reset            Dropped, with the rest of the picture's
                                       blocks up to the next picture start.
ring flit during ring reset            Dropped, not forwarded.
core reset during a weight transfer    The transfer is dropped on both sides, the
                                       set is marked incomplete.
ring reset during a weight transfer    The core finishes the word from its own copy
or commit                              of the hold register; the node refuses new
                                       launches and keeps the tables locked until
                                       the core is idle.
``off`` set and ``params_valid``       Candidate 0 with ``forced`` set, as in 1.0.
clear in one tag (1.1)
CONTROL write in mid-picture (1.1)     Blocks take the new value by the window under
                                       Filter-off, so a picture can hold blocks of
                                       both settings. No other block's filtering
                                       changes, because halos are taken from
                                       reconstructed samples.
ring reset in mid-picture (1.1)        ``off_enable`` clears, and blocks see it by
                                       the window under Filter-off. Blocks captured
                                       before it keep their ``off``.
                                       Later blocks are filtered until the host
                                       writes CONTROL again.
core reset with blocks tagged ``off``  They are dropped like any block in flight.
in flight (1.1)                        ``off_enable`` keeps its value, and blocks
                                       after the reset are sent with ``forced`` set
                                       until a commit sets ``params_valid``.
=====================================  ==============================================

Clock crossings of the register ring
====================================

The register ring runs on ``ring_clk`` (100 MHz) and the core on ``clk``
(1.35 GHz), with no phase relation between them. In release 1.0 all traffic
between the two passes between ``nlf_ring_node`` on the ring side and
``nlf_param_store`` on the core side. Release 1.1 adds one level from the ring
node to the input distributor (Filter-off enable below). We use three schemes and
nothing else:

- a level that is meaningful on its own goes through a two-stage ``nlf_sync`` in
  the receiving domain;
- a weight word and a commit use a four-phase request and acknowledge, each a
  flop in its own domain and synchronized at the other end;
- wide data (the hold register, the tables, ``commit_swap``) is held stable by
  the ring node while its request is high, and the core samples it without
  synchronizers in the cycle after it sees the synchronized request high.

Every crossing signal leaves a flop, with no logic between that flop and the
synchronizer or capture register on the other side.

Signals
-------

Ring node to parameter store:

=================  =====  ===========================  ==========================================
signal             width  scheme                       why it is safe
=================  =====  ===========================  ==========================================
``xfer_req``       1      request, ``nlf_sync`` in     level from a flop; the core acts on its
                          ``clk``                      rising edge only
``xfer_addr``      6      held, qualified by           loaded on the launch edge with the request
                          ``xfer_req``                 and not loaded again until the
                                                       acknowledge has returned low
``xfer_data``      512    held, qualified by           as ``xfer_addr`` (the hold register)
                          ``xfer_req``
``commit_req``     1      request, ``nlf_sync`` in     as ``xfer_req``
                          ``clk``
``commit_swap``    1      held, qualified by           loaded with the request, changed only by
                          ``commit_req``               the next commit
``table_lambda``   1024   held, qualified by           LAMBDA refuses writes from the commit
                          ``commit_req``               until the handshake has closed
``table_rates``    144    held, qualified by           as ``table_lambda``
                          ``commit_req``
=================  =====  ===========================  ==========================================

Parameter store to ring node, all through one seven-bit ``nlf_sync`` in
``ring_clk``:

===================  ============================================================
signal               meaning
===================  ============================================================
``xfer_ack``         weight word captured; falls after ``xfer_req`` is seen low
``commit_ack``       commit carried out; falls after ``commit_req`` is seen low
``core_status[0]``   ``params_valid``
``core_status[1]``   ``cur_pair`` (STATUS ``active_pair``)
``core_status[2]``   ``pair_busy``
``core_status[3]``   ``core_in_reset``, a flop that follows the core's reset
``core_status[4]``   ``copy_busy``
===================  ============================================================

The status bits are independent levels. Each one may resolve one ring cycle
before or after its neighbours, so a STATUS read right after a commit can show the
new ``active_pair`` beside the old ``params_valid``. The refusal logic only uses
each bit alone, and it never needs two of them to agree.

Ring node to input distributor, release 1.1 only:

=================  =====  ===========================  ==========================================
signal             width  scheme                       why it is safe
=================  =====  ===========================  ==========================================
``off_enable``     1      level, ``nlf_sync``          one bit with no companion data, sampled
                          ``u_off_sync`` in ``clk``    once a block at the capture and carried
                                                       with the tag
=================  =====  ===========================  ==========================================

Weight word handshake
---------------------

A write to WDATA15 that is not refused copies the staging registers, with the
written value as word 15, and WADDR into the hold register. In the same edge
``xfer_req`` rises and WADDR advances. On the core side:

#. ``xfer_req`` is seen high after the synchronizer, with the store armed and
   ``xfer_ack`` low. In that cycle the hold register is captured into the store's
   own register (``wmem_addr``, ``wmem_data``, and ``wmem_pair`` as the pair that
   new blocks do not use) and ``xfer_ack`` rises.
#. ``wmem_write`` pulses in the next cycle.
#. The ring node sees ``xfer_ack`` high, lowers ``xfer_req`` and marks the word
   written if its address is 0 to 38.
#. The store sees ``xfer_req`` low and lowers ``xfer_ack``.
#. The ring node sees ``xfer_ack`` low and closes the transfer.

``transfer_open`` covers steps 1 to 5. Because the hold register is loaded only by
a launch, and a launch is refused while a transfer is open, the hold register is
stable from the request's rise until the core has finished with it. The commit
handshake follows the same steps, with the table copy in step 1.

The data is sampled at the earliest two full ``clk`` periods after the first
synchronizer stage could have seen the request, that is 1.48 ns. We bound every
path from ``ring_clk`` to ``clk`` to one ``clk`` period (740.7 ps) in the
constraints, so the data has settled with more than 700 ps to spare, even when
the request wire is much faster than the data wires. The same bound is applied
from ``clk`` to ``ring_clk``, where only synchronizers are reached.

Timing from a COMMIT write
~~~~~~~~~~~~~~~~~~~~~~~~~~

The node raises ``commit_req`` on the ring edge that samples the COMMIT flit. The
store carries out the commit on the third ``clk`` edge after it, or the fourth
when the first synchronizer stage resolves late, and ``cur_pair``,
``cur_lcopy`` and the new copy hold their new values from that edge on. In the
unit test the change of ``cur_lcopy`` came 1.49 to 2.21 ns after the sampling
ring edge. The rest of the allowance of 8 ``clk`` plus 4 ``ring_clk`` cycles is
left to the input distributor's tagging.

Blocks in flight
~~~~~~~~~~~~~~~~

The store counts blocks in flight for each weight pair and each lambda copy, up
from ``start_valid`` and down from ``done_valid``, using the block's tag. The
west contract allows at most two blocks in flight, and the three-bit counters
hold seven. ``pair_busy`` is set while a block uses the pair that is not
``cur_pair``, and ``copy_busy`` while a block uses the copy that is not
``cur_lcopy``. Both are registered, so they follow a commit by one cycle. That
is safe, because the ring node cannot take the next launch or commit until the
handshake of the commit has closed, which takes at least two ring cycles after
the acknowledge rose. The input distributor must issue ``start_valid`` within a
few ``clk`` cycles of sampling ``cur_pair`` and ``cur_lcopy`` for the same
reason.

Filter-off enable
-----------------

CONTROL bit 0 is the flop ``u_ring_node.off_enable`` on ``ring_clk``. It drives
``u_off_sync`` at the top, a two-stage ``nlf_sync`` on the free ``clk`` (flops
``stage1`` and ``q``), with no logic between. The distributor ANDs ``q`` with bit
95 of a block's ``sob`` beat at the capture, the ``clk`` edge after the beat
enters the west port register, and the block keeps the result in its tag. Each
block samples the level once, so a block that sees the old value and its
neighbour that sees the new one are both consistent, and no handshake is needed.

The bound on every path from ``ring_clk`` to ``clk`` (one ``clk`` period,
740.7 ps) covers this path too, and it gives the window in the interface note
(Izoard-NLF interface, section Filter-off). Let E be the ring edge that takes the
CONTROL write and c1, c2, c3 the next three ``clk`` edges:

- ``off_enable`` changes at E, so ``stage1`` may take the new value at c1 or
  resolve to the old one. The path is bounded to one period, so ``stage1`` holds
  the new value from c2 and ``q`` from c3.
- A ``sob`` beat is captured one ``clk`` edge after the port register takes it,
  from ``q`` as it stands after the edge that took the beat.
- A beat taken at c1 therefore sees ``q`` after c1, which is still old. One taken
  at c2 sees ``q`` after c2, which is ``stage1`` after c1 and may be either value.
  One taken at c3 or later sees the new value.

A ring reset clears ``off_enable`` at the first ring edge at which
``ring_rst_n`` is asserted, because the ring reset synchronizer asserts its
output at once. The window then runs from that edge. A core reset does not
touch ``off_enable``, and ``u_off_sync`` has no reset, like every ``nlf_sync``.
The sign-off configuration of the 1.1 top lists the crossing as a synchronizer
from ``u_ring_node.off_enable`` to ``u_off_sync.stage1`` and ``u_off_sync.q``.

Locks and refusals
------------------

=========================  ======================================================
event                      refused while
=========================  ======================================================
launch (WDATA15 write)     ``transfer_open``, ``commit_open``, ``pair_busy``,
                           ``core_in_reset``
commit (COMMIT bit 0)      ``commit_open``, ``transfer_open``, ``pair_busy``,
                           ``copy_busy``, ``core_in_reset``
LAMBDA or RATE write       ``tables_locked``
=========================  ======================================================

``tables_locked`` is ``commit_open``, or the wait after a ring reset described
below. Staging writes, WADDR writes and CLEAR are always taken. A refused launch
still stores word 15 in the staging register, leaves WADDR as it was and sets
``launch_refused``.

``set_complete`` is the AND of one bit for each of words 0 to 38, set when the
word's acknowledge returns. The bits clear when a commit is taken with
``set_complete`` set (the pairs swap), on a core reset and on a ring reset.

Resets
------

Both sides reset synchronously, on their own clocks, from reset signals that
are already synchronized. These registers have no reset, and every other flop of
both modules has one:

- in the ring node, the hold register, ``commit_swap``, LAMBDA and RATE;
- in the store, the capture register (``wmem_pair``, ``wmem_addr``,
  ``wmem_data``, qualified by ``wmem_write``), the two lambda and rate copies and
  the lookup outputs.

The lookup outputs are unknown after power-up until the first commit has
written a copy, so users must qualify them with the block's ``params_valid``.

=================================  =================================================  ================================================
case                               ring node                                          parameter store
=================================  =================================================  ================================================
core reset, nothing open           sees ``core_in_reset`` (at least four ring         clears ``params_valid``, ``cur_pair``,
                                   cycles), sets ``core_reset_seen``, clears the      ``cur_lcopy``, both acknowledges, the block
                                   written-word bits and refuses launches and         counters and ``wmem_write``; keeps both
                                   commits while it lasts                             copies; disarms both requests
core reset during a weight         drops the transfer (``xfer_req`` low,              a word captured before the reset may already
transfer                           ``transfer_open`` clear) and clears                be written; a pending ``wmem_write`` is
                                   ``set_complete``                                   cleared; a request still high when the reset
                                                                                      ends is ignored until it has been seen low
core reset during a commit         drops the commit and releases the table lock       a commit carried out before the reset is
                                                                                      undone as far as the epoch goes
                                                                                      (``params_valid``, ``cur_pair`` and
                                                                                      ``cur_lcopy`` return to 0)
ring reset, nothing open           clears staging, WADDR, sticky bits, the written-   nothing
                                   word bits and the flit output; keeps the hold
                                   register, LAMBDA and RATE
ring reset during a weight         lowers ``xfer_req``; leaves ``transfer_open`` set  has seen the request (it was high for at least
transfer                           and the tables locked until both acknowledges      one ring cycle) and writes the word from its
                                   read low                                           own capture register, then lowers
                                                                                      ``xfer_ack`` as usual
ring reset during a commit         lowers ``commit_req``; leaves ``commit_open``      carries out the commit from the unchanged
                                   set and the tables locked until both               tables and ``commit_swap``
                                   acknowledges read low
both resets (power-up)             as a ring reset; ``core_reset_seen`` reads 1       as a core reset
                                   only if the node leaves reset while the core
                                   is still in it
=================================  =================================================  ================================================

Ring flits are dropped while the node is in reset, and ``ring_out_valid`` is 0
then. A request pulse cut short by a ring reset still lasts a full ring cycle,
more than 13 ``clk`` cycles, so the core always sees it. The hold register and
``commit_swap`` have no reset for this reason: a reset that cleared them could
change the data under a request the core is sampling.

The wait after a ring reset matters only when the core is slow to lower its
acknowledge. In normal operation the acknowledges are already low when the
node's reset ends, and the node is idle after one cycle.

Questions on the specification
------------------------------

The interface note leaves these open. We chose as follows.

- "The lock is released once the core's acknowledge has returned": we release
  the lock when the handshake has closed, that is when the acknowledge reads low
  again, about three ring cycles after it read high.
- A refused WDATA15 write still stores word 15 in the staging registers, since
  staging writes are always taken.
- A word counts toward ``set_complete`` when its acknowledge returns, not when it
  is launched.
- The ring reset clears ``set_complete``. The reset table does not list it, but
  after a ring reset the node no longer knows which words the next pair holds.
  The host must load the whole set again before a commit can swap the pairs. A
  commit without it keeps the current network.
- A core reset returns ``cur_pair`` and ``cur_lcopy`` to 0. The note only says
  that ``params_valid`` is cleared.
- A COMMIT write with bit 0 clear does nothing and does not set
  ``commit_refused``. Writes to ID and STATUS are ignored, and CLEAR and COMMIT
  read 0.
- "Accepted by the ring node" in the epoch rule is taken as the ring edge that
  samples the COMMIT flit.
- When both resets are released together, ``core_reset_seen`` can read 0,
  because the ring reset clears the sticky bits while the core reset is still
  being seen. It reads 1 when the ring reset ends first.

Izoard-NLF clock distribution
=============================

Izoard-NLF has two clocks. ``clk`` (740.7 ps) runs the filter in both levels,
and ``ring_clk`` (10 ns) runs the ring node at the top. Both trees are this
block's own, built by the router's tree builder and balanced by the flow's
scripts, so the chip takes each as a fixed insertion at the block's pins. The
tree figures below are those of release 1.1, from run 11 (``make analysis`` on
the routed top of run 11 and the routed engine of run 9, flat, on extracted
parasitics, derates included). Release 1.2 keeps the trees and adds a gate in
front of each engine SRAM and weight macro. Its figures are in section Gated
SRAM clocks. The plan for each tree is in the specification (Izoard-NLF
specification, section Clock tree plan).

Engine tree
-----------

``clk`` enters the engine on M3 at the east end of its south edge, next to the
top's spine. A ``BUFx16f_ASAP7_75t_SL`` root near the pin drives a tree of
``BUFx12f_ASAP7_75t_SL`` buffers, 7 to 8 stages to a flop and 6 to 7 to an
SRAM. Each clock gate is copied once for each 400 of its flops and placed
among them (14 SLVT ``ICGx1`` cells in the tree, originals included). The ten SRAM clock pins are
sinks of the balanced tree, and the post-route ECO sizes each SRAM's last
buffer until the SRAM's arrival lies within 5 ps of the flops' mean. The clock
wires run on M2 to M6 (11.0 mm, 16% of it on M6), the root nets at the tree
builder's double spacing. Counts are from ``make clock-survey``
(``scripts/clock_tree.tcl`` and ``scripts/clock_layers.py`` on the routed DEFs).

Top tree
--------

``clk`` enters the top on M5 at the centre of the south channel and runs north
unbuffered to a ``BUFx16f_ASAP7_75t_SL`` root in the spine (from release 1.2,
to a delay buffer beside the root: section Clock arrival at the top's
registers). The tree is built
from ``BUFx12f_ASAP7_75t_SL`` (401 buffers), 11 to 13 stages to a flop, with
19 clock-gate cells in the tree, originals and copies. The nine clock pins of the eight top macros are sinks of the
tree. The four engine clock pins are padded (9 pad buffers) so that the middle
of each engine view's insertion range, read from its ``min_clock_tree_path``
and ``max_clock_tree_path`` tables at the pin's slew, lands on the median
arrival of the top's flops. The clock wires of both clocks run on M2 to M7
(23.1 mm in all).

Arrivals
--------

Late arrival of the rising edge at every flop and SRAM clock pin, in ps, from
``doc/clock_arrival.rst`` (run 11):

=====================================  =====  =====  =====
figure                                 SS     FF     limit
=====================================  =====  =====  =====
insertion, every ``clk`` sink          408.6  260.4  650
skew across both levels                55.9   38.4   120
skew in an engine, SRAMs included      19.9   12.7   60
skew of the top's own sinks            42.8   28.0
earliest engine clock pin              186.6  112.9
latest engine clock pin                198.1  119.8
``ring_clk`` insertion                 255.5  170.4  650
=====================================  =====  =====  =====

The plan's aims (40 ps in an engine, 90 ps across both levels) are met at both
corners. The clock slew at the registers' clock pins is at most 27.9 ps at TT
in the engine (sign-off run 12, limit 60 ps).

Engine insertion for a parent
-----------------------------

A parent that places the engine on its own must budget the engine's insertion
from its ``clk`` pin. Alone, on its extracted parasitics and with the derates,
the routed engine (run 9, ``make clock-engine``) reads:

======  =========  ==========  =========  ========  ========
corner  flops min  flops mean  flops max  SRAM min  SRAM max
======  =========  ==========  =========  ========  ========
SS      204.2      214.9       224.1      212.5     218.5
FF      134.4      139.8       147.2      135.5     141.2
======  =========  ==========  =========  ========  ========

The engine's Liberty views carry the same insertion without derates as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables on ``clk``
(175.7 to 202.4 ps at SS at the slew of ``u_engine0``'s pin).

Gated SRAM clocks (release 1.2)
-------------------------------

From release 1.2 each engine SRAM and each weight macro is clocked through a
gate of its own, and the macro's clock pin, not the gate, is the balanced
sink. The structure was chosen in run 17 (``runs/r17_sram_clock_gates.rst``):

- Each SRAM gate is a large clock gate (``ICGx5`` to ``ICGx8DC``, any
  threshold voltage) beside the macro's clock pin, which it drives itself. A
  gate of the smallest size would give the 25 fF pin about 250 to 360 ps of
  slew at SS.
- A driver buffer (``BUFx4f`` to ``BUFx8``) at the mouth of the macro channel
  drives the gate, since the pins lie at the far end of the macros, about
  45 um from the tree.
- The driver's input is kept off the clock while the tree is built, so that
  the tree builder neither balances the pins through the gates nor deepens the
  tree to reach them. Afterwards ``flow/cts.tcl`` hangs each driver on the
  buffered tree net within 120 um, and chooses the gate and driver cells, that
  land the SRAM pin nearest the flops' mean at SS and FF alike. The gate then
  leads the pin by 32 to 53 ps at SS.
- The post-route stage (``flow/eco.tcl``) sizes the gate and the driver again
  on extracted wires and stops with an error when an SRAM pin ends more than
  5 ps from its level's flop mean at SS or FF.

Gates and buffers slow down 1.7 to 2.0 times from FF to SS and the tree's nets
1.5 times, while wire hardly changes. A long chain of cells after the tap
cannot land on the mean at both corners, which is why the gate drives the pin
with no buffer after it.

Arrivals of release 1.2, flat on run 22's extracted parasitics
(``doc/clock_arrival.rst``):

=====================================  =====  =====  =====
figure                                 SS     FF     limit
=====================================  =====  =====  =====
insertion, every ``clk`` sink          402.5  264.4  650
skew across both levels                49.8   42.7   120
skew in an engine, SRAMs included      23.2   16.8   60
worst engine SRAM pin from the mean    2.9    2.1    5
worst top SRAM pin from the mean       5.3    5.1    5
=====================================  =====  =====  =====

The top's line-store macros and left-halo store are not gated by SRAM gates
of their own: they sit on one branch behind a copy of the distributor's clock
gate, as in 1.1. At the top a pin that lands late on global routes has its
tap moved one level up the tree there, because the post-route stage can slow
a pin down but not bring it forward, and the clock trunks are held to M5 to
M7. A gate copy above such a pin is sized only within the plain gate cells
(``ICGx1`` to ``ICGx5``): sign-off's comparison with the RTL did not match a
copy sized to ``ICGx6p67DC`` (run 19). Because the pins of the branch move
together, the post-route stage sizes the gate copy and every buffer of the
branch as a whole against its worst pin, and places and routes a second
round when a pin of the branch still misses (run 20).

Two of the branch's pins still miss the 5 ps rule, line-store macro 2 by 0.3
ps at SS and macro 0 by 0.1 ps at FF. The branch's leaves sit a buffer level
higher than in 1.1, whose flops arrived 12 ps later, and the long wire to the
left-halo store tracks the corners apart from the cells. The miss is listed as
open (``sram_clock_balance``), with the attempts in
``runs/r17_sram_clock_gates.rst``, ``runs/r20_top_rebuild.rst`` and
``runs/r22_top_rebuild.rst``. The last of these records scratch trials that
gave each of the five pins a copy of the gate of its own: the branch went,
but a weight macro's pin then ended 9.6 ps late, and that structure was not
kept.

Clock arrival at the top's registers (release 1.2)
--------------------------------------------------

The west and east budgets count from the mean clock arrival at the top's
registers, so release 1.2 keeps it at release 1.1's. The 1.2 tree alone
brought it 12.3 ps earlier at SS and 6.0 ps earlier at FF (run 20). The
post-route stage therefore puts one delay buffer (``BUFx2_ASAP7_75t_SL`` in
run 22) between the ``clk`` port and the root buffer, beside the root, sized
so that the flops' mean late arrival lands nearest 1.1's at SS and FF
(``clock_mean_aim`` in ``flow/nlf_top/settings.tcl``, section CLOCK ARRIVAL of
``flow/eco.tcl``). It delays every sink alike, so skew, the SRAM pins'
offsets and every path within the block stay as they were. In run 22 the
flops' mean is 382.0 ps at SS and 240.2 ps at FF, against 381.8 and 238.9 ps
in 1.1. The insertion comes to 402.5 and 264.4 ps, against 408.6 and
260.5 ps in 1.1.

The enable of every SRAM gate comes straight from its flop and keeps +262.6 ps
(engine, run 17) and +422.3 ps (top, run 22) of setup to the gate at SS. The gates' test
enable is ``scan_en``, so in ``shift`` every macro is clocked in every cycle,
as in release 1.1.

Ring clock
----------

``ring_clk`` enters on the north edge over the west strip, where the ring node
sits. Its tree has 2 ``BUFx16f`` and 104 ``BUFx12f`` buffers and 9
clock-gate cells, 8 to 9 stages to each of its 2,334 flops. Only its insertion is held
to a limit, since every path between the two clocks ends at a synchronizer or
a qualified hold register (Izoard-NLF clock-domain crossings).

Shift mode
----------

In ``shift`` both ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
10 ns. The test enable of every clock gate is then high, so every flop is
clocked through the same tree as in ``func``, and the scan chains see the
insertion and skew above. Chains never cross between the two clocks, so no
lockup latch is needed.

What the design assumes at the ``clk`` port
--------------------------------------------

- The port is driven by the equivalent of a ``BUFx2_ASAP7_75t_R`` with no
  source latency. The tree, the port budgets and the figures above start at
  the pin.
- Jitter and the skew of the chip's clock between this block and its west and
  east neighbours are covered by the uncertainty of 22 ps for setup and 10 ps
  for hold. A larger skew between neighbours must be taken from the west
  (330 ps) and east (300 ps) budgets, which count from the mean clock arrival
  at this block's port registers.

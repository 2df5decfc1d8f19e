Run 22: the top's clock arrival brought back to 1.1's
=====================================================

``make gds-top`` at 8 threads at commit ``4a95c9b``, followed by
``make route-top`` (pictures), ``make analysis``, ``make check-hold-slvt``,
``make check-scan``, ``make eq-top`` and ``make handoff``. The new setting
``clock_mean_aim`` in ``flow/nlf_top/settings.tcl`` made every top stage run
again. The placed, clock-tree, global-route and routed databases came out
byte for byte as in run 20, so only the post-route stage and the stages after
it changed. Every stage database, view and GDS file of the engine came out
byte for byte as in run 17 (checked by their md5 sums).

Clock arrival
-------------

The west and east budgets count from the mean clock arrival at the top's
registers. In run 20 that mean came 12.3 ps earlier at SS and 6.0 ps earlier
at FF than in release 1.1, because the 1.2 tree is shallower.
``flow/eco.tcl`` (section CLOCK ARRIVAL) now inserts one delay buffer between
the ``clk`` port and the tree's root buffer, beside the root, for a level that
sets ``clock_mean_aim``. It chooses the buffer's size and threshold voltage so
that the flops' mean late arrival lands nearest the aim at SS and FF alike.
Because the buffer delays every sink of ``clk`` by the same amount, a sample
of 20 flops gives the shift. Once the buffer is routed, its threshold voltage
is chosen again on the new extraction. The aim is release 1.1's mean at SS and
FF, read from its routed layout with its parasitics (run 14): 381.8 and
238.9 ps.

From ``build/flow/nlf_top/5_3_eco_clock.txt``::

    clock delay BUFx2_ASAP7_75t_SL: flops' mean 369.4 ps SS, 232.9 ps FF against 381.8 and 238.9, off by 12.4 ps before, 1.1 ps predicted
    flop mean late arrival after: 382.0 ps SS, 240.2 ps FF

The flat figures (``make analysis``, ``doc/clock_arrival.rst``):

=================================  ===============  ===============  ===============
figure, SS / FF                    1.1 (run 15)     run 20           run 22
=================================  ===============  ===============  ===============
top flops' mean late arrival       381.8 / 238.9    369.5 / 232.9    382.0 / 240.2
insertion, every ``clk`` sink      408.6 / 260.5    390.0 / 257.1    402.5 / 264.4
skew across both levels            55.9 / 38.4      49.8 / 42.7      49.8 / 42.7
=================================  ===============  ===============  ===============

The 1.1 mean is read from that layout with this flow's procedures (a probe
session, nothing written). The mean arrival is back within 0.2 ps at SS and
1.3 ps at FF. The insertion is 6.1 ps short at SS and 3.9 ps long at FF. One
delay cannot restore both figures at both corners, because the 1.2 tree's
latest sink lies nearer its mean than in 1.1. Sign-off's own clock arrival
figure is in run 23's record.

Clock trunks in the post-route stage
------------------------------------

The routing stages keep the top's clock trunks on M5 to M7
(``clock_trunk_layers``). The post-route stage had not set that range, so a
trunk net that it routed again, such as the tree net of a resized SRAM gate
driver, could come back on lower layers. It now sets the same range. On this
layout the SRAM pins moved with the flops' mean through the post-route
stage's routing, as before, and the branch's pins end where run 20 left them.

SRAM clock pins
---------------

The post-route stage's table is run 20's, shifted by the delay. Line-store
macro 2 is 5.3 ps after the mean at SS, and macro 0 is 5.1 ps after it at FF.
The row ``sram_clock_balance`` stays in ``tb/pending``.

Trials without the shared branch
--------------------------------

Scratch runs tried to take the line-store and left-halo pins off the branch
that they share behind a copy of the distributor's gate. Each of the five pins
got its own copy of that gate, sized within the plain gate cells, and was
hung on the tree like an SRAM gate. The runs went into a scratch folder, from
a scratch copy of the flow; nothing of them is committed. In the order tried:

1. A driver at the channel mouth feeding a copy beside the pin. No plain gate
   cell kept the 25 fF pin within the 45 ps slew aim, and the stage stopped.
   Before that, the mouth rule had put the line-store drivers at the
   macros' far end, on the core's lower edge, 107 um from the nearest tree
   net.
2. A driver at the mouth, the copy, then a buffer of its own at the pin.
   After the tree, three cells in a row on the nearest tree nets landed the
   line-store and halo pins 2 to 26 ps after the flops' mean at SS and 3 to
   27 ps after it at FF.
3. The copy at the mouth in the driver's place, and its buffer at the pin.
   All five copies hung on one loaded net, whose wire to them took about
   41 ps at both corners. The halo pins came 16 to 17 ps late at SS and 21
   to 22 ps late at FF, on placement estimates.
4. As 3, but a copy could reach tree nets up to 150 um away. After the tree,
   the line-store pins lay within 4.2 ps at SS and FF. The halo pins, on a
   115 um wire, were 9.1 to 10.0 ps early at SS and 7.4 to 8.2 ps late at FF.
   Through the post-route stage, which then routed trunk nets without their
   layer range, six pins ended 5 to 25 ps off, among them weight macro 0 at
   +15.9 ps SS.
5. As 4, with each far copy also tried halfway along its wire, and the
   post-route stage of this run (trunk layers and clock delay). Eight of the
   nine top SRAM pins ended within 5.0 ps of the mean. Weight macro 3 ended
   9.6 ps late at SS: it was already 9.8 ps late on the first extraction,
   and the post-route stage can slow a pin down but cannot bring it forward.
   Across that stage's routing every pin moved with the mean within 0.5 ps.

The copies remove the shared branch. Their taps, though, rest on long trunk
wires, whose delay reads differently on placement estimates, global routes
and extraction. To land every pin, the post-route stage would also have to
move a late tap up the tree. That was not built here, so the layout keeps run
20's branch.

Results
-------

Layout figures from ``build/flow/nlf_top/6_final_record.txt``, flat figures
from ``make analysis``, shares from ``make check-hold-slvt``:

==============================================  ======================  ======================
figure                                          run 20                  run 22
==============================================  ======================  ======================
top cells routed                                54,850                  54,857
top setup WNS at SS / hold WNS at FF            +63.6 / +8.4 ps         +62.4 / +8.4 ps
flat setup WNS at SS / hold WNS at FF           +10.5 / +8.4 ps         +10.5 / +8.4 ps
top SRAM pins from the mean, SS / FF            within 5.3 / 5.1 ps     within 5.3 / 5.1 ps
hold buffers, top                               2.83%                   2.83%
SLVT cells, top                                 7.89%                   7.89%
enable slack at the weight macros' gates, SS    +421.9 ps               +422.3 ps
router violations after the post-route stage    0                       0
==============================================  ======================  ======================

``make check-scan`` passed: 40 chains, the longest 1,640 flops. ``make eq-top``
gave EQUIVALENT for the routed top against its RTL. ``make handoff`` wrote 20
views, and the engine views agree with flat timing within 1.6 ps for setup and
0.5 ps for hold. The pin tables are unchanged from 1.1.

Commit ``0dbc8f6`` rewrote how the post-route stage picks the delay buffer, as
one procedure for its first choice and for its threshold voltage on the new
extraction. Run again from the post-route stage, both levels' post-route
databases, DEF, netlist and GDS came out byte for byte as in this run.

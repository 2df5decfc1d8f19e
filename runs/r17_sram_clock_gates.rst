Run 17: both levels rebuilt with gated SRAM clocks (release 1.2)
================================================================

``make route-engine gds-engine views-engine`` and then ``make route-top
gds-top`` (8 threads) on the release 1.2 RTL, in which each engine SRAM and
each weight macro takes its clock through a gate of its own, followed by
``make analysis`` for flat timing and the clock arrival table. Floorplan, pins,
macros and power grid are those of 1.1. The layouts recorded here were built
from the flow at commit ``9240cce``.

First tries
-----------

- The plan's structure, an x1 gate with a clock buffer after it and the gate
  hung on the tree as a sink, was tried first on the engine. With the gates
  left on the clock during ``clock_tree_synthesis``, the tree builder balanced
  each SRAM pin through its gate only to within 20 ps (pins from -23 to +8 ps
  of the flops' mean) and deepened the whole tree by one level to reach the far
  gates early enough (mean insertion +20 ps).
- With the gates off the clock during the build and hung afterwards, the x1
  gate and its buffer could not hold both corners: the post-route stage
  stopped with ``eco: 2 SRAM clock pins more than 5 ps`` on the residual
  macros (+5.3 ps at SS and -4.9 ps at FF, and +5.6 and -5.8 ps). Gates and
  buffers slow down 1.7 to 2.0 times from FF to SS, the tree's nets 1.5 times
  and wire hardly at all, so a long cell chain after the tap cannot land on the
  flops' mean at both corners.
- The macro clock pins lie at the far end of the macros, about 45 um from the
  nearest tree net, and a gate hung on that wire read 82.7 ps of clock slew at
  its ``CLK`` pin at SS.

Fix
---

Each SRAM gate is made a large gate (``ICGx5`` to ``ICGx8DC``) that drives the
macro pin itself, beside the pin, and a driver buffer at the mouth of the macro
channel drives the gate. The driver's input stays off the clock while the tree
is built. After the tree (and, at the top, after its balancing), the clock
script ranks the buffered tree nets within reach of each driver, tries the best
three in place with every size and threshold voltage of gate and driver, and
keeps the one whose SRAM pin lands nearest the flops' mean at SS and FF alike
(``4_cts_sram_taps.txt``). The post-route stage sizes gate and driver again on
extracted wires and fails when a pin ends more than 5 ps from the mean at
either corner. The gate's lead over the macro pin is 32 to 53 ps at SS, and the
enable path keeps +251.2 ps (engine) and +435.4 ps (top) at SS.

Sign-off's electrical check then failed the top once on the net of
``scan_mode``, which both modes hold constant, so that no repair had timed it::

    slew/func/SS: 7 pins over; worst _49470_/B1 0.5249 ns

The global-route stage now lifts the case analysis on held ports while it
repairs the limits. One inverter was sized up, and the engine came out byte for
byte the same.

Results
-------

Layout figures come from the stage records in ``build/flow``, the shares from
``make check-hold-slvt``, clock figures from ``make analysis``
(``doc/clock_arrival.rst``) and flat timing from
``build/analysis/flat_6_final``.

==============================================  ======================  ======================
figure                                          1.1 (runs 9, 11, 14)    run 17
==============================================  ======================  ======================
engine cells synthesized / routed               33,621 / 38,238         32,992 / 37,667
top cells synthesized / routed                  39,388 / 55,222         39,411 / 54,648
engine setup WNS at SS / hold WNS at FF          +9.9 / +9.9 ps          +5.8 / +8.5 ps
top setup WNS at SS / hold WNS at FF             +44.5 / +9.0 ps         +70.4 / +8.3 ps
flat setup WNS at SS / hold WNS at FF            +9.9 / +9.0 ps          +5.8 / +8.2 ps
SRAM pins from the flops' mean, SS / FF         within 5 ps             within 4.1 / 3.4 ps
insertion at SS / FF                            408.6 / 260.5 ps        405.2 / 258.5 ps
skew across both levels, SS / FF                55.9 / 38.4 ps          54.3 / 35.3 ps
skew in an engine with its SRAMs, SS / FF       19.9 / 12.7 ps          22.7 / 18.5 ps
hold buffers, engine / top                      3.5% / 3.08%            3.54% / 4.56%
SLVT cells, engine / top                        12.2% / 7.46%           16.50% / 6.57%
global-route overflow (real capacity)           none                    none
router violations after the post-route stage    0                       0
==============================================  ======================  ======================

The engine's worst setup path lies in the MAC columns, as in 1.1, and the flat
setup WNS is the engine's own. The engine's ``qw_*`` inputs now end at the
input buffer's enable flops: they use 251.0, 245.0 and 235.9 ps of the
engine's 296.3 ps share (``doc/port_budgets.rst``), so the 60/40 split and the
constraints stand. The mean clock arrival at the top's port registers is 3 to
4 ps earlier than in 1.1 at every corner (350.6 ps at SS against 355.0).

Unchecked here
--------------

- The top's functional hold buffers rose from 1,172 to 2,501 cells. The share
  stays under the plan's 5%, and the cause was not traced.
- Global-route estimates misjudge the long channel wires to the gates: the
  SRAM offsets read -13 ps (engine) and +29 ps (top) at that stage, which the
  post-route stage corrects on extracted wires.
- Sign-off of these layouts is runs 18 and 19.

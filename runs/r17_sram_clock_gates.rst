Run 17: both levels rebuilt with gated SRAM clocks (release 1.2)
================================================================

``make route-engine gds-engine views-engine`` and then ``make route-top
gds-top`` at 8 threads on the release 1.2 RTL, in which each engine SRAM and
each weight macro takes its clock through a gate of its own, followed by
``make analysis`` for flat timing and the clock arrival table. Floorplan,
macros and power grid are those of 1.1. The layouts recorded here were built
by the flow at commit ``60b2d74``. The run took several builds, and each fix
below went into the next.

Gate structure
--------------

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

Each SRAM gate is now a large gate (``ICGx5`` to ``ICGx8DC``) that drives the
macro pin itself, beside the pin, and a driver buffer at the mouth of the macro
channel drives the gate (``doc/clock.rst``, section Gated SRAM clocks).

Pins and outline
----------------

The first routed pair moved pins at both levels and gave the engine a die of
104.22 um against 1.1's 104.49 um, because the engine's floorplan sized its
die from the cell area and both levels placed their pins with the pin placer.
The pin tables (``make pins``) showed it. Both levels now take every signal pin,
and the engine its die, from tables written from the 1.1 layouts
(``scripts/frozen_pins.py``), and the pin tables of this run equal 1.1's.

On the frozen outline one line-buffer pin of the engine ended 5.1 ps late at
SS with only its driver's threshold voltage free. The post-route stage now
sizes the driver with the gate, and every engine SRAM pin lands within 2.9 ps.

Top SRAM pins
-------------

The first top builds stopped in the post-route stage with four pins 10 to
22 ps late, which no size of their last cells could bring forward:

====================================  ==============  ================
pin                                   SS / FF         after
====================================  ==============  ================
``u_weight_seq.gen_weight[0]``        +21.7 / +23.5   +3.9 / +2.1 ps
``u_weight_seq.gen_weight[1]``        +19.7 / +22.6   -0.9 / -2.0 ps
``u_in_dist.u_line.g_macro[0]``       +11.3 / +10.1   -3.7 / +4.3 ps
``u_in_dist.u_halo.u_rf`` ``rclk``    +13.8 / +12.8   -2.9 / +5.3 ps
====================================  ==============  ================

The SRAM pins in the west part of the top read 18 to 35 ps later on global
routes than on the placement estimates that chose their taps. Three changes
followed, each judged on the next build:

- The clock trunks, the clock nets that reach no register or macro, are held
  to M5 to M7, the layers the tree is estimated on (``clock_trunk_layers``).
  The worst offset at global route fell from +31.8 to +20.2 ps.
- The global-route stage moves the tap of a pin that lands late one level up
  the tree and sizes its cells, the gate copy above it included, to aim a
  tolerance early. Seven pins moved, and all but the left-halo store's came
  within 4.3 ps after the post-route stage.
- The left-halo store has a write clock (``wclk``) with no arc out of it, which
  the timer does not list as a register clock. The flat clock table showed it
  17.7 ps late, and both stages now take every clock pin of every SRAM.

The store's two pins still end 5.3 and 5.2 ps late at FF and 2.9 ps early at
SS. Its clock passes a copy of the distributor's clock gate, which tracks the
corners apart from the buffer tree, and no size of its leaf or of that gate
closed the 8 ps between the corners. The miss is listed in ``tb/pending``
(``sram_clock_balance``), which lets the post-route stage go on.

Results
-------

Layout figures come from the stage records in ``build/flow``, the shares from
``make check-hold-slvt``, clock figures from ``make analysis``
(``doc/clock_arrival.rst``) and flat timing from
``build/analysis/flat_6_final``.

==============================================  ======================  ======================
figure                                          1.1 (runs 9, 14, 15)    run 17
==============================================  ======================  ======================
engine cells synthesized / routed               33,621 / 38,238         32,992 / 37,648
top cells synthesized / routed                  39,388 / 55,222         39,411 / 55,355
engine setup WNS at SS / hold WNS at FF         +9.9 / +9.9 ps          +10.5 / +9.6 ps
top setup WNS at SS / hold WNS at FF            +44.5 / +9.0 ps         +68.1 / +8.3 ps
flat setup WNS at SS / hold WNS at FF           +9.9 / +9.0 ps          +10.5 / +8.5 ps
engine SRAM pins from the mean, SS / FF         within 5 ps             within 2.9 / 2.1 ps
top SRAM pins from the mean, SS / FF            within 5 ps             within 3.9 / 5.3 ps
insertion at SS / FF                            408.6 / 260.5 ps        391.0 / 257.7 ps
skew across both levels, SS / FF                55.9 / 38.4 ps          50.7 / 43.3 ps
skew in an engine with its SRAMs, SS / FF       19.9 / 12.7 ps          23.2 / 16.8 ps
hold buffers, engine / top                      3.5% / 3.08%            3.41% / 3.37%
SLVT cells, engine / top                        12.2% / 7.46%           14.82% / 7.87%
global-route overflow (real capacity)           none                    none
router violations after the post-route stage    0                       0
==============================================  ======================  ======================

The engine's worst setup path lies in the MAC columns, as in 1.1, and the flat
setup WNS is the engine's own. The enable of every SRAM gate keeps +262.6 ps
(engine) and +382.5 ps (top) of setup to its gate at SS. The engine's ``qw_*``
inputs now end at the input buffer's enable flops and stay inside the engine's
share of the period (``doc/port_budgets.rst``).

Unchecked here
--------------

- The top's insertion came out 17.6 ps shorter at SS than in 1.1 (391.0
  against 408.6 ps); the plan asked for it to stay. The mean arrival at the
  port registers, from which the west and east budgets count, is in the
  sign-off record of run 19.
- Global-route estimates still misjudge the channel wires to the gates by a
  few picoseconds, which the post-route stage takes back.
- Sign-off of these layouts is runs 18 and 19.

Izoard-NLF integration note
===========================

Izoard-NLF is delivered as one hard macro, ``nlf_top``, 527.15 x 329.40 um,
with four copies of the hardened engine ``nlf_engine`` inside. It abuts
reconstruction on the west and entropy coding and the reference writer on the
east, sits on the register ring on the north, and takes clock, resets and scan
on the south. The views that the chip takes are listed in the hand-off note
(Izoard-NLF hand-off views). Figures name the run that made them.

Pins
----

Each pin group's edge, layer and position range, from the routed DEF of run 11
(``make pins``):

.. include:: pins_top.rst

The west and east buses sit on M4 at the abutment edges, facing the
neighbours' pins. The ring and the south pins sit on M5. The engine's own
pins, for a parent that places the engine alone, are in ``doc/pins_engine.rst``.

Abutment timing
---------------

Budgets count from the mean clock arrival at this block's port registers, so
the chip's clock skew between neighbours must fit inside them.

=====================  ==========  ==========  =============================================
interface              max delay   min delay   meaning
=====================  ==========  ==========  =============================================
``west_*`` in          330 ps      0 ps        the west neighbour's clock-to-output and wire
``east_*`` out         300 ps      0 ps        what the east neighbour's capture may take
``ring_in_*`` in       5 ns        0 ps        against ``ring_clk`` (10 ns)
``ring_out_*`` out     5 ns        0 ps        against ``ring_clk``
=====================  ==========  ==========  =============================================

The hold terms of the abutted interfaces are set out in the hold closure note
(Izoard-NLF hold closure, section Abutted interfaces).

Power
-----

- Supplies: VDD and VSS, 0.7 V at TT. The top grid ends in M8 and M9 straps
  2 um wide, at 10.8 um (M8) and 8 um (M9) for each rail, over the whole die.
- Bumps: 16 um pads on a 40 um lattice for each rail, the two rails offset by
  20 um in x and y, 104 VDD and 91 VSS bumps. Their centres and the feed
  points on the M9 straps are in ``signoff/nlf_top.bumps.toml`` (generated
  from the grid by ``scripts/bump_sources.py``) and in the hand-off's
  ``nlf_top/nlf_top.bumps.txt``.
- Current: the workload draws 337.2 mW at TT (sign-off run 13), about 0.48 A
  on each rail.
- Static drop: the top's share 1.51% on VDD and 1.54% on VSS (run 13), the
  engine's own share 0.31% and 0.33% (run 12), so 1.82% and 1.88% in all
  against a budget of 3%.

Reset
-----

Both resets are active low and assert asynchronously. At power-up both clocks
must run while both resets are held, and ``scan_mode`` must be 0, because in
test mode it keeps the synchronized resets released. The resets can be
released in either order.

==============  ===============  ==========================================
reset           minimum length   clock that must run during it
==============  ===============  ==========================================
``rst_n``       100 ns           ``clk``, and ``ring_clk`` for four cycles
``ring_rst_n``  40 ns            ``ring_clk``
==============  ===============  ==========================================

What each reset clears and keeps is in the interface note (Izoard-NLF
interface, section Resets).

Scan
----

Full scan with 40 chains, every flop except the reset synchronizers.
``scan_mode`` = 1 holds the synchronized resets released, and ``scan_en`` = 1
shifts. Shift runs at 100 MHz on both clocks.

========  ======================  ============  ===================================
chains    ports                   clock         flops a chain
========  ======================  ============  ===================================
0 to 31   ``scan_in[0..31]``,     ``clk``       902 or 903, one engine chain each
          ``scan_out[0..31]``                   (chain ``8q + i`` is chain ``i`` of
                                                ``u_engineQ``)
32 to 37  ``scan_in[32..37]``,    ``clk``       1,637 or 1,638, the top's ``clk``
          ``scan_out[32..37]``                  flops
38, 39    ``scan_in[38..39]``,    ``ring_clk``  1,166, the ring node's flops
          ``scan_out[38..39]``
========  ======================  ============  ===================================

The scan cells have only an inverting output, so a chain with an odd count of
flops inverts. The chain shift test (``make check-scan``) shows every chain end
to end on the final routed netlists (runs 9 and 11): 41,042 scan flops in
all, 7,221 in each engine.

Ring register map
-----------------

The register map behind the ring, with every field and its reset, is in the
interface note (Izoard-NLF interface, section Registers).

Keep-outs
---------

- The block uses every metal layer from M1 to M9 over its whole area. The chip
  must route nothing over it and place no cell inside it.
- The bumps land on the block's M9 straps at the listed sites.

Release 1.1
-----------

Release 1.1 adds filter-off for each block (Izoard-NLF interface, section
Filter-off). Its top is made by an ECO on the routed 1.0 top and is a drop-in
for it. The pins, the outline, the bump sites, the engine's views, the
constraints and the abutment budgets are those of 1.0. The chip takes the 1.1
top's layout, placement, netlist and parasitics in place of 1.0's.

- West neighbour: bit 95 of a ``sob`` beat asks for its block to be sent
  filter-off. A 1.1 neighbour drives it under the budget of every west input.
  A 1.0 neighbour may drive anything there, because the host then leaves
  ``off_enable`` clear and the bit is ignored. In 1.0 the pin drove nothing,
  but in 1.1 it drives an input buffer, so it must be driven to a level and
  never left floating.
- Host: CONTROL stays 0 while the west neighbour is a 1.0 design. With a 1.1
  neighbour the host sets ``off_enable`` once, and again after every ring
  reset, which clears it. A 1.0 host sees exactly the 1.0 behaviour as long as
  it writes no address outside the 1.0 map, since 0x0004 is now CONTROL.
- East neighbour: a block sent filter-off carries candidate 0 with ``forced``
  clear, at the same timing as every other block.
- Scan: the new flops are stitched into the top's chains of their own clock,
  eleven on ``clk`` and one on ``ring_clk``. The longest ``clk`` chain grows
  from 1,638 to 1,643 flops and the longer ``ring_clk`` chain from 1,166 to
  1,167 (run 15), well below 2,000, but the chip's scan patterns must be made
  again from the 1.1 netlist.

Release 1.2
-----------

Release 1.2 clocks each engine SRAM and each weight macro only in the cycles of
its chip enable, for power (Izoard-NLF power). It is a new build of both levels
by the flow and fits where release 1.1 fits:

- The pins, the pin order and the outline of both levels are those of 1.1. The
  floorplan places every pin from a table written from the 1.1 layouts, and
  ``doc/pins_top.rst`` and ``doc/pins_engine.rst`` come out unchanged.
- The function and every port's budget are those of 1.1. The west and east
  budgets count from the mean clock arrival at the registers, which a delay
  buffer ahead of the 1.2 top's tree keeps at 1.1's: sign-off's clock arrival
  figure is 355.3 against 355.2 ps at SS and 225.5 against 224.1 ps at FF
  (runs 23 and 16). A parent that balances its tree to the top's clock pin
  sees the ports' timing move by at most 1.4 ps. The insertion, the latest
  sink, is 402.5 against 408.6 ps at SS and 264.4 against 260.5 ps at FF
  (runs 22 and 15).
- The bump sites, the supply grid and the abutment budgets are unchanged.
- The engine's views change with its new netlist and layout: a parent that
  times the top with the engines as cells takes the 1.2 LEF and Liberty
  (Izoard-NLF hand-off views).
- The scan chains are stitched anew, so the chip's scan patterns must be made
  again from the 1.2 netlists. The chain count and the clock of each chain are
  those of 1.1.

Open items
----------

The open items of the release stand in the release note (Izoard-NLF release
1.0, section Open items).

Run 9: engine clock with the SRAM pins on the tree, and the post-route ECO
==========================================================================

``make route-engine gds-engine views-engine`` on the RTL with the 26-bit
schedule token, from synthesis on. The SRAM clock pins are now sinks of the
balanced tree, and a new stage (``5_3_eco``, ``flow/eco.tcl``) between detailed
routing and ``6_final`` corrects the SRAM clock buffers and repairs hold on
extracted parasitics. A second run from the floorplan, after two settings
that no script read any more were dropped, gave a ``6_final`` of the same
content.

Seen
----

In run 6 two of the engine's SRAM clock pins were clocked 30 to 45 ps ahead of
its flops (75.1 ps of skew at SS in the flat table, against 60 ps). To compare like
with like, the tree of the old ``flow/cts.tcl`` was built again on this run's
placement in a scratch folder and routed. It shows the same picture on the new
netlist: flops from 191.8 to 211.9 ps, SRAM pins from 151.4 to 215.5 ps, skew
64.1 ps at SS.

Cause
-----

The old tree took the SRAM pins off the clock, built the register tree, and
then hung each SRAM on a leaf chosen on placement estimates. The tree builder
never balanced those pins, and the long wires from the leaves to the macro
edge read slower or faster after extraction than estimated, differently for
each SRAM. The kit's ``fakeram_256x64`` view gives no insertion delay of its
own (no ``min_clock_tree_path`` or ``max_clock_tree_path``), so nothing is to
be added at the pin.

Fix
---

- The SRAM pins stay on the clock while the tree is built. The tree builder
  gives each of the ten a leaf of its own and balances them with the flops.
  At the clock tree stage the skew with the SRAMs fell from 65.7 to 30.8 ps at
  SS, so the idea was kept after one try.
- The ECO reads the extracted SPEF for each scene, takes the flops' mean late
  arrival as the target, and resizes each SRAM's own clock buffer over the
  buffer sizes and threshold voltages where the SRAM misses the target by more
  than 5 ps. A size that costs the SRAM's read paths setup is not taken. An
  SRAM that shares its leaf, or stays early behind the weakest buffer, gets a
  buffer of its own at the pin (seen to work in a scratch run with the target
  raised by 30 ps).
- Hold is then repaired in all four scenes with the level's margin (5 ps), and
  ends left over get a ``BUFx2`` at the pin. Unchanged cells are locked for
  detailed placement, the touched nets lose their wires, and the global route
  is updated and the design routed, filled and connected again.

Two of the ten SRAMs in the ECO's clock table (``5_3_eco_clock.txt``), with the
arrival on the routed wires before and after the new size::

    u_line_buffer2.u_sram.u_macro/clk     SS  185.9 ->  218.5  FF  125.8 ->  139.7  resized BUFx8_ASAP7_75t_R
    u_residual_buffer.gen_buffer[1]...    SS  184.4 ->  214.6  FF  122.9 ->  135.3  resized BUFx8_ASAP7_75t_R

The later SRAM clocks cost hold at the SRAM inputs, where the worst end fell to
+1.3 ps (``u_line_buffer2`` write data). The hold repair added 358 buffers and
resized 72 cells (0.2% of cell area) and left no end for the second pass. The
ECO changed 439 cells, routed 837 nets again and ended with no router
violations.

Results
-------

Clock figures are late arrivals at the engine's flops and SRAM clock pins,
with the derates, in ps from the engine's clock pin. They come from
``scripts/clock_sinks.tcl`` (``make clock-engine`` for ``6_final``; for
``5_2_route`` with ``STAGE=5_2_route SPEF=5_3_eco_routed.spef``, the ECO's own
extraction). The top's insertion of about 158 ps at SS comes on top.

================================  ======================  ======================  ======================
figure                            SRAMs hung on           SRAMs as sinks,         after the ECO
                                  the tree (old)          before the ECO          (``6_final``)
================================  ======================  ======================  ======================
skew at the tree stage, SS        65.7                    30.8                    30.8
skew at global route, SS          64.6                    34.7                    34.7
insertion, SS / FF                215.5 / 144.3           224.1 / 147.1           224.1 / 147.2
flops min / mean / max, SS        191.8 / 202.0 / 211.9   204.8 / 215.1 / 224.1   204.2 / 214.9 / 224.1
SRAM pins min / max, SS           151.4 / 215.5           186.5 / 207.3           212.5 / 218.5
skew with the SRAMs, SS           64.1                    37.7                    19.9
flops min / mean / max, FF        124.3 / 132.2 / 142.5   134.4 / 139.8 / 147.1   134.4 / 139.8 / 147.2
SRAM pins min / max, FF           102.5 / 144.3           124.8 / 138.7           135.5 / 141.2
skew with the SRAMs, FF           41.8                    22.3                    12.7
setup WNS, SS, func               +13.6                   +9.9                    +9.9
hold WNS, SS, func and shift      +9.2                    +22.2                   +24.5
hold WNS, FF, func and shift      +6.6                    +6.6                    +9.9
hold ends under 10 ps, FF, func   13                      20                      2
cells, utilization                38,269, 62.4%           37,880, 62.3%           38,238, 62.4%
================================  ======================  ======================  ======================

The tree-stage rows are the stage records' skew (midway between early and
late arrival), so they read a little lower than the late arrivals below them.

Hold buffers of every repair in the routed engine, counted by the ECO stage
(``5_3_eco_record.txt``) and split by what they feed:

==============================  =======  ==========  ================
hold buffers                    count    area (um2)  of cell area
==============================  =======  ==========  ================
functional paths                1,619    139.7       2.4%
scan shift (SI inputs only)     866      66.6        1.1%
all                             2,485    206.3       3.5%
==============================  =======  ==========  ================

``signoff run signoff/nlf_engine.toml --only timing,clocks,layout --out
build/s5/engine_check`` on this ``6_final``: 14 checks passed, none failed
(verdict PARTIAL, since the other checks were not run). Its figures are
+12.2 ps setup, +9.2 ps hold (FF, ``dist_valid`` to a scan input), register
latency 197.9 ps and register skew 16.0 ps at SS.

Not checked
-----------

- The flat clock table at the top (``make analysis``) was not run here, so the
  skew across levels with these views is still to be measured.
- The ECO's buffer insertion at an SRAM pin and its pass over leftover hold
  ends did not act in this run, and were seen to work only in the scratch run.
- At the top the SRAM and register file pins now become tree sinks too, and
  the ECO stage runs there as well. Neither was run at the top.
- The SRAM views are typical only, so every SRAM row rests on an estimate.

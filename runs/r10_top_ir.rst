Run 10: top power grid for the static drop
==========================================

Run 8 failed only on the top's static drop: 13.4% on VDD and 11.2% on VSS,
against 2.5% for the top's share. The engine alone drops 0.36%. We rebuilt the
M8 and M9 mesh and the bump feed on a scratch copy of run 8's routed top and
judged it with sign-off's ir check. Both rails now drop about 1.5%. M7 is
unchanged, so the top's signal routing keeps the same resources.

Where the drop was
------------------

Sign-off's voltage file holds only cell pins and one node for each engine, so we
read the layers in two ways, both on run 8's layout with sign-off's own
resistances, cell powers and feed points:

- The solver run again with one layer's resistance set near zero.
- The solver's network written out as a SPICE deck (``write_pg_spice``) and
  solved in ngspice with the same sinks and sources, which gives every node.
  It reads 95.1 mV at ``u_engine3`` where sign-off reads 93.8 mV.

======================================  =========  ==============
VDD, run 8 layout                       worst      mean over cells
======================================  =========  ==============
as signed off                           93.8 mV    37.3 mV
M9 near zero                            26.1 mV    2.6 mV
M8 near zero                            72.4 mV    38.4 mV
M7 near zero                            57.4 mV    40.1 mV
======================================  =========  ==============

Largest drop on each layer (ngspice on the solver's network, VDD):

===============================  ===========  ===========
layer                            run 8        run 10
===============================  ===========  ===========
M9 over the engines              87.8 mV      5.0 mV
M8 over the engines              91.2 mV      5.0 mV
M7 over the engines              94.3 mV      8.0 mV
M6 engine pins                   95.1 mV      10.8 mV
top cell pins                    79.6 mV      5.7 mV
===============================  ===========  ===========

Almost all of the drop was already there on M9, before the first via. The cuts
were not short: every M6 to M7 crossing had 28 cuts, every M7 to M8 crossing 147
and every M8 to M9 crossing 196, and the M7 straps reached both the M8 mesh and
every engine's M6 pins (the engine's abstract obstructs M1 to M6 only, and
pdngen left the M7 and M8 straps over the engines whole).

The cause is the single feed point of each bump site, together with the way the
solver cuts an M9 strap into pieces. In its network a strap has no resistor
between the node 0.4 um above a V8 array and the next node up, for example::

    R2219341 Node_M9_395022_36330 Node_M9_395535_35757 R=1.436081e-01
    R2219342 Node_M9_395022_37130 Node_M9_395022_37930 R=2.005000e-01

so each piece of strap reaches only the crossing above it. The sites lay 9.2 um
above one M8 crossing of their net and 30.8 um below the next, and each fed its
whole current (about 9 mA over the engines) up 30.8 um of 1.6 um M9, or 7.7 ohm.
The node voltages along the strap at x 395 show exactly that: no drop from the
piece's lower end to the site, then a steady rise to 70 mV at the crossing
above. With M8 and M9 40 um apart on each rail, the M7 straps then carried the
engines' current up to 30 um to the mesh, and the engines at the die's bottom
edge had no M8 strap of VDD below y 34 um. The layout itself holds each M9 strap
as one rectangle, so the break is the solver's, but sign-off judges with it.

The fix
-------

M8 and M9 carry no signals (the routing stops at M7), so we made them dense and
fed each bump over its width. M7 keeps its width and pitch.

- M8 straps 2.0 um wide (the layer's maximum) at 10.8 um a rail, so no point of
  an M7 strap is more than 5.4 um from the mesh.
- M9 straps 2.0 um wide at 8 um a rail.
- Bumps stay on a 40 um lattice for each rail, the two rails offset by 20 um in
  x and y. Each 16 um bump is moved onto the middle of two M9 straps of its net
  and feeds both at points 2 um apart along them, 16 points a bump. Every bump
  then also spans at least one M8 crossing of its net.
- ``scripts/bump_sources.py`` groups the points into bumps and stops if a bump
  reaches a single strap. On run 8's sites it stops with "91 VDD bumps feed a
  single M9 strap".

Results
-------

Scratch layout: run 8's routed top (``6_final.odb`` of the run), supply wiring
removed, the grid rebuilt by the new ``flow/nlf_top/pdn.tcl``, written as DEF
and checked by ``signoff run <scratch toml> --only ir``, whose ``[files]`` name
that DEF and run 8's netlist and engine views.

::

    PASS  drop/VDD: 1.5104 % (at most 2.5), 10.6 mV at u_engine1 (404.595, 271.424)
    PASS  drop/VSS: 1.5417 % (at most 2.5), 10.8 mV at u_engine1 (404.595, 271.04)
    FAIL  pending/*: nothing fails under the pending row nlf_top:ir: remove the row

=====================================  ======================  ======================
item                                   run 8                   run 10
=====================================  ======================  ======================
drop VDD                               13.40% (93.8 mV)        1.51% (10.6 mV)
drop VSS                               11.25% (78.7 mV)        1.54% (10.8 mV)
with the engine's 0.36%                13.8%                   1.90% (limit 3%)
largest segment current, VDD           9.5 mA                  4.9 mA
M7 global-route use                    134,744 of 2,804,372    134,744 of 2,802,597
                                       (4.80%)                 (4.81%)
M7 straps, each rail                   48 of 0.544 um          same
M8 straps, each rail                   8 of 1.6 um, 40 um      29 of 2.0 um, 10.8 um
M9 straps, each rail                   13 of 1.6 um, 40 um     65 of 2.0 um, 8 um
cuts a crossing, V6 / V7 / V8          28 / 147 / 196          28 / 182 / 306
crossings a rail, V7 / V8              384 / 104               1392 / 1885
feed points, VDD / VSS                 91 / 91, one a site     1664 / 1456, 16 a bump
=====================================  ======================  ======================

On run 8's ``2_floorplan`` database the same ``pdn.tcl`` writes the same
bump sites, so ``signoff/nlf_top.bumps.toml``, regenerated from them, matches
what the floorplan stage of the rebuilt top will give.

M7 use comes from a plain global route (no timing, the flow's layer range and
adjustment) of run 8's ``4_cts`` database, once with the old grid and once with
the new one. The demand is the same to the track, and the new grid takes 0.06%
of M7's capacity for its V7 arrays.

Figures
-------

=============================  ==========================================================
figure                         made by
=============================  ==========================================================
``doc/ir/top_vdd_run08.png``   ``scripts/drop_map.py`` on run 8's ``ir/VDD.voltage.csv``
``doc/ir/top_vss_run08.png``   the same on ``ir/VSS.voltage.csv``
``doc/ir/top_vdd_run10.png``   the same on the scratch ``--only ir`` run's VDD file
``doc/ir/top_vss_run10.png``   the same on its VSS file
=============================  ==========================================================

Each was drawn with ``--volts 0.7`` (VDD) or ``--volts 0`` (VSS),
``--die 527.148 329.4`` and ``--macros 'u_engine[0-3]'``. The engines show as
squares because the solver joins each at one node. Each picture has its own
colour scale.

What went unchecked
-------------------

- The grid was rebuilt on a routed layout, so the new top has not been placed
  and routed with it. Timing and routing of the rebuilt top are still to come.
- Sign-off's DRC (``--only drc`` on a GDS streamed from the scratch DEF) was
  stopped after 263 of its 350 windows, for time. In those windows the only
  rule whose count changed from run 8 is V7.M8.AUX.2, from 21,441 to 101,381
  markers with the many more V7 arrays. Sign-off counts that rule as a stock
  marker and does not judge it. The remaining windows are unchecked.
- The engine views are run 8's. Run 9's engine keeps its supply pins as M6
  straps across its whole width, which the M7 straps need.
- The row ``nlf_top:ir`` in ``signoff/pending`` failed this run because
  nothing failed under it, and was removed.
- The layer table rests on our own solve of the solver's network, which is not
  part of the flow. Only the two drop figures come from sign-off itself.

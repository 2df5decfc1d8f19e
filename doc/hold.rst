Izoard-NLF hold closure
=======================

Hold is closed at each level in three steps: the clock-tree stage repairs it on
estimated wires, the global-route stage again on the global routes, and the
post-route ECO (``flow/eco.tcl``, stage ``5_3_eco``) on the extracted wires of
the routed database, in all four scenes (``func`` and ``shift`` at SS and FF)
with a margin of 5 ps. Ends that the repair leaves get a ``BUFx2`` at the pin
(``hold_eco_<N>``), and setup at SS is repaired again if the hold buffers cost
it. The figures below are from the routed engine of run 9 and the routed top of
run 11.

Hold slack
----------

Worst hold slack in ps, on extracted parasitics with the derates, from
``make clock-engine``, ``make clock-top`` and the flat runs of ``make analysis``:

==============  =========  ==========  =========  ==========
level           func, SS   shift, SS   func, FF   shift, FF
==============  =========  ==========  =========  ==========
``nlf_engine``  +24.5      +24.5       +9.9       +9.9
``nlf_top``     +27.3      +27.3       +9.0       +9.0
flat            +27.3      +27.3       +9.0       +9.0
==============  =========  ==========  =========  ==========

At FF two ends of each level lie within 10 ps of zero in ``func`` and two in
``shift``. Flat, the worst hold inside an engine is +9.9 ps at FF, the same as
the engine alone, and the top's own paths set the flat figure. Sign-off reads
the engine's hold as +9.2 ps (run 12), at a scan input whose budget it takes
from the engine's configuration.

Hold buffers
------------

A hold buffer counts as scan shift when every load it drives is a scan input
(``SI``), and as functional otherwise. Area is over all standard cells of the
level.

==============  ========================  ========================  ==========
level           functional                scan shift                in all
==============  ========================  ========================  ==========
``nlf_engine``  1,619 cells, 139.7 um2    866 cells, 66.6 um2       3.5%
``nlf_top``     1,172 cells, 92.1 um2     2,165 cells, 174.7 um2    3.0%
==============  ========================  ========================  ==========

Both stay under the limit of 7% and the plan's aim of 5%. The project's own
check (``make check-hold-slvt``) reads the top at 3.06% from its DEF.

Engine border
-------------

Every engine port keeps a minimum delay of 20 ps on each side of the border
(``signoff/nlf_engine.toml``): the engine meets hold for an input that changes
20 ps after the clock reaches its registers, and the top for an output that
changes 20 ps after. Flat, the border paths keep at least +27.7 ps of hold at
FF in ``func`` and +24.8 ps in ``shift`` (``doc/port_budgets.rst``), so each
side keeps its 20 ps.

Abutted interfaces
------------------

The west and east minimum delays are 0 ps against the mean clock arrival at
this block's port registers:

- West: a beat on ``west_*`` must stay at the pins until the clock edge has
  reached this block's west port registers, that is at least 0 ps after their
  mean arrival. The west neighbour must therefore launch from a clock that
  arrives no earlier than ours, less its own clock-to-output and wire.
- East: ``east_*`` changes no earlier than the mean arrival at this block's
  east port registers plus their clock-to-output. The east neighbour must
  capture with a hold requirement of at most that.

The mean clock arrival at the 145 west and east port registers is 355.0 ps at
SS, 269.2 ps at TT and 224.0 ps at FF after the edge at the ``clk`` pin, with
23.5 ps of spread at SS (sign-off run 13). A neighbour clocked from the same
chip tree must budget its hold against these arrivals.

Release 1.2
-----------

The gated SRAM pins of the engines land within 2.9 ps of their level's flop
mean at SS and 2.1 ps at FF (run 17), and the top's within 5.3 ps and 5.1 ps
(runs 20 and 22), so the macro inputs need no more hold delay than in 1.1. Hold is
closed by the same three steps. Figures of runs 17 (engine) and 22 (top), from
the stage records and ``make check-hold-slvt``:

==============  ========================  ========================  ==========
level           functional                scan shift                in all
==============  ========================  ========================  ==========
``nlf_engine``  1,548 cells, 133.4 um2    820 cells, 64.4 um2       3.41%
``nlf_top``     1,371 cells, 114.1 um2    1,764 cells, 133.9 um2    2.83%
==============  ========================  ========================  ==========

Worst hold slack at FF is +9.6 ps in the engine, +8.4 ps at the top and
+8.4 ps flat, in both modes. The flat engine border keeps at least +36.0 ps
at FF in ``func`` and +26.8 ps in ``shift``, above the 20 ps budgets.
Sign-off gives the top +8.3 ps (runs 21 and 23).

The top's delay buffer ahead of its tree (Izoard-NLF clock distribution,
section Clock arrival at the top's registers) brings the mean clock arrival at
its registers back to release 1.1's. Sign-off reads 355.3 ps at SS, 270.4 ps
at TT and 225.5 ps at FF (run 23), against 355.2, 269.3 and 224.1 ps for 1.1
(run 16). A neighbour that budgeted its hold against 1.1's arrivals loses at
most 1.4 ps of its margin.

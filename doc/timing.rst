Izoard-NLF timing across levels
===============================

Izoard-NLF is built at two levels. The tile engine ``nlf_engine`` is hardened
once and placed four times (``u_engine0`` to ``u_engine3`` in R0, MY, MX and
R180), and the top ``nlf_top`` holds the rest. Each level is closed on its own,
the top with the engine's timing views, and each engine port carries a budget
of the core period (740.7 ps): 40% inside the engine (296.3 ps) and 60% at the
top (444.4 ps), counted from the mean clock arrival at the engine's flops
(Izoard-NLF specification, Budgets). This note checks that the two levels hold
together. We time the chip flat with both netlists and both sets of
parasitics, list the clock arrival at every sink, and split each engine port's
period between the levels.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the engine's routed netlist once and the top's
netlist, links ``nlf_top`` with the hierarchy kept, and reads the top's SPEF and
then the engine's SPEF once for each instance (``read_spef -path``). The four
engines therefore share one netlist and one extraction, as the hand-off does.
The top's constraints are read as they are, with the tree built, so the port
budgets in them count from the mean arrival over the flops of both levels.
Each session loads one corner only:

- ``func`` and ``shift`` at SS (0.63 V, 100 C), setup and hold,
- ``func`` and ``shift`` at FF, hold.

The run stops on a missing file, and on any driven net that is left without
parasitics, other than nets of tie cells. Every path with less than 200 ps of
slack is sorted by its start and end point: inside one engine, inside the top,
or across the engine border. For each engine port group the worst path through
its pins is written with its slack and the arrival at the border, which is
taken at the engine's own first pin of the border net.

Before the top has a clock tree, the run can still be made on the placed top
(``TOP_STAGE=3_place``). The top's clock is then ideal, and each engine gets a
clock of the same waveform at its tree root with a 25 ps slew, which is what
the engine's own constraints give its clock pin. Border paths of such a run
show the engines' insertion as skew and say little. The clock arrival table
refuses such a run.

Results
~~~~~~~

The figures below are from the routed and extracted top of run 22 against the
routed and extracted engine of run 17 (release 1.2), with ``make analysis``.

=============  ==========  ===========  ===========  ===========  ==========  ==========
scene          check       flat WNS     in engines   in the top   border      by level
=============  ==========  ===========  ===========  ===========  ==========  ==========
func SS        setup       10.5         10.5         64.7         135.6       10.5, 62.4
func SS        hold        25.4         28.6         25.4         94.0        25.9, 25.4
func FF        hold        8.4          9.6          8.4          36.0        9.6, 8.4
shift SS       setup       2238.6       over 200     over 200     over 200    2923.5, 2731.7
shift SS       hold        25.4         28.6         25.4         72.2        25.9, 25.4
shift FF       hold        8.4          9.6          8.4          26.8        9.6, 8.4
=============  ==========  ===========  ===========  ===========  ==========  ==========

All figures are in ps. The last column gives each level's own slack from its
``6_final`` stage record, the engine's first. No setup or hold path fails flat.
Flat setup inside the engines equals the engine's own, and the border paths keep
over 130 ps of setup, so the 60/40 split of the engine ports leaves room on both
sides. Hold at FF has the thinnest margin, 8.4 ps at the top's own registers,
and the border keeps at least 26.8 ps, above the 20 ps that each side budgets.
Release 1.0's runs 9 and 11 gave 9.9 ps of flat setup at SS and 9.0 ps of hold
at FF.

Clock arrival
-------------

``scripts/flat_timing.tcl`` writes, for the ``func`` run at each corner, the
early and late arrival of the rising clock edge at every flop and SRAM clock pin
of ``clk``, and at the input of each engine's tree root, which stands for the
engine clock pin. The SRAMs are the 40 ``fakeram_256x64`` in the engines, reached
through each engine's own tree, and the eight macros of the top, of which the
left-halo register file has two clock pins (``rclk`` and ``wclk``), so 49 pins.
Clock gate cells are not sinks. ``scripts/clock_arrival.py`` turns the arrivals
into the tables below and exits with 1 when a limit is missed. It also holds
every SRAM pin to within 5 ps of its level's flop mean, the flow's own rule. The
open row ``sram_clock_balance`` in ``tb/pending`` lets misses of that rule at
the top's line-store and left-halo pins stand, and no other miss.

All figures are late arrivals, with the 5% derate, in ps. Insertion is the
largest arrival at any flop or SRAM clock pin (limit 650 ps). Skew is the spread
of the arrivals among the flops and SRAMs of one engine (limit 60 ps) or among
all of them at both levels (limit 120 ps).

.. include:: clock_arrival.rst

On run 22 every limit of the table is met at both corners: insertion is 402.5
ps at SS, the skew inside an engine 23.2 ps with its ten SRAMs, and the skew
across both levels 49.8 ps. The flow's own rule that each SRAM pin lands within
5 ps of its level's flop mean is missed at the top by two line-store pins (5.3
ps at SS, 5.1 ps at FF), which is listed as open (``doc/clock.rst``, section
Gated SRAM clocks). Release 1.0's run 11 had 408.6 ps of insertion, 19.9 ps of
skew in an engine and 55.9 ps across the levels. Run 8 had missed two limits,
75.1 ps inside each engine and 129.2 ps across the levels, because two SRAMs of
every engine hung on the register tree by placement estimates were clocked
30 ps early. The SRAM pins are now sinks of the balanced tree, the post-route
stage evens their last cells on the extracted wires, and the top pads each
engine pin to the middle of the engine's insertion range (Izoard-NLF clock
distribution). ``ring_clk`` is held to the insertion limit only.

Engine port budgets
-------------------

``scripts/port_timing.tcl`` times the routed engine alone at SS with its own
constraints and gives, for each port group, the worst slack of the paths from
its pins to the first registers (inputs) or from the last registers to its pins
(outputs). The engine's use of the period is its share less that slack.
``scripts/port_budgets.py`` adds the top's use from the flat run: for an input,
the border arrival less the engine's mean clock arrival, and for an output, the
period plus that mean less the border arrival and the flat slack. Both figures
are for the worst of the four engines at SS. The two uses and the flat slack
need not add up to the period exactly, because the flat path gets the clock
reconvergence credit, and because the engine's own run drives each input from
a ``BUFx2`` driving cell rather than from the top's repeaters. The last column
is the engine's own hold slack at the port, against its 20 ps hold budget. The
scan ports are taken in ``shift`` (10 ns, so 4,000 ps in the engine and
6,000 ps at the top), and all other groups in ``func``.

.. include:: port_budgets.rst

On runs 17 and 20 every group stays inside the engine's share of 296.3 ps,
and the largest use is 263.5 ps (``rst_n``). Every functional group also stays
inside the top's 444.4 ps; the largest use is 438.1 ps (``dist_sum``), then
429.8 ps (``qw_data``), whose quadrant registers stand in the west strip, far
from ``u_engine1`` and ``u_engine3``. The scan groups pass from the chip's pins
straight to the engines, so the top's use there includes the 6,000 ps that the
top's shift constraints leave outside the chip.

Running it
----------

The targets are in ``flow/analysis.mk``. ``make analysis`` times the chip flat
in all four scenes, times the engine's ports, and rewrites
``doc/clock_arrival.rst`` and ``doc/port_budgets.rst``. The clock table is
written even when a limit is missed, but the target then fails, so ``make -k``
is needed to reach the port table as well. ``TOP_STAGE`` names the top's
stage (``6_final`` by default). For ``4_cts`` and ``5_1_grt`` the top's
netlist and estimated SPEF are first written from the stage's database by
``scripts/stage_netlist.tcl``. Results go to ``build/analysis``.

Each script was seen to fail on a bad input:

==============================  ===============================================================
script                          bad input and result
==============================  ===============================================================
``flat_timing.tcl``             engine SPEF missing: stops before reading anything
``flat_timing.tcl``             the engine's SPEF given as the top's: 14,646 driven nets
                                without parasitics, stops
``port_timing.tcl``             SPEF missing: stops
``clock_arrival.py``            a run on the placed top without a tree: refused
``clock_arrival.py``            one weight SRAM removed from the arrivals: 48 SRAM pins, stops
``clock_arrival.py``            the arrivals at ``4_cts``: skew across levels over the limit,
                                exits with 1
``clock_arrival.py``            tables with 709 ps of insertion at SS, 80 ps of skew in every
                                engine, 900 ps of ``ring_clk`` insertion and every SRAM pin
                                within 4 ps of its flop mean, ``sram_clock_balance`` listed:
                                seven misses, exits with 1
``clock_arrival.py``            a weight SRAM pin 6 ps after the top's flop mean beside a
                                line-store pin at 5.3 ps, the row listed: the weight pin
                                fails at both corners and the line-store pin stays open,
                                exits with 1
``port_budgets.py``             the engine's shift port timing missing: stops
==============================  ===============================================================

Not covered
-----------

- ``ring_clk`` sinks are held to the insertion limit only. Their skew is not
  judged.
- The SRAM views are typical only, with a 10% derate, so every figure that
  rests on them (SRAM clock-to-output and setup, and the SRAM rows of the clock
  table through their pin loads) is an estimate.
- TT is not timed here.

Izoard-NLF hand-off views
=========================

The transcoder chip places ``nlf_top`` in each of its 16 encode engines. The top
holds four copies of the hardened tile engine ``nlf_engine``, so the chip takes
views of both levels: the top as a block with its layout, netlist, parasitics,
constraints and bump sites, and the engine's abstract and timing views for
anyone who times the top with the engines as cells. ``make handoff`` checks each
view, copies it from the routed levels into ``build/handoff``, and then compares
the engine's timing views with flat timing of the whole top. The views are not
committed. ``build/handoff/manifest.csv`` lists every file with its source, its
SHA-256 and what the check found in it.

Views
-----

The run column gives the flow run that made the files of the release 1.2 hand-off.

==================  ===================================  =============================================  =====
view                file in ``build/handoff``            generator                                      run
==================  ===================================  =============================================  =====
engine abstract     ``nlf_engine/nlf_engine.lef``        ``flow/views.tcl`` in the SS session           run 17
engine timing       ``nlf_engine/nlf_engine_SS.lib``,    ``flow/views.tcl``, one session a corner       run 17
                    ``_TT.lib``, ``_FF.lib``
engine netlist      ``nlf_engine/nlf_engine.v``          ``flow/final.tcl``                             run 17
engine parasitics   ``nlf_engine/nlf_engine_SS.spef``,   ``flow/final.tcl``, one extraction             run 17
                    ``_TT.spef``, ``_FF.spef``
engine constraints  ``nlf_engine/nlf_engine.func.sdc``,  ``flow/final.tcl`` from                        run 17
                    ``.shift.sdc``                       ``constraints/nlf_engine.{func,shift}.sdc``
engine layout       ``nlf_engine/nlf_engine.gds``        ``flow/gds.py``                                run 17
top layout          ``nlf_top/nlf_top.gds``              ``flow/gds.py``, with the engine's GDS merged  run 22
top placement       ``nlf_top/nlf_top.def``              ``flow/final.tcl``                             run 22
top netlist         ``nlf_top/nlf_top.v``                ``flow/final.tcl``                             run 22
top parasitics      ``nlf_top/nlf_top_SS.spef``,         ``flow/final.tcl``, one extraction             run 22
                    ``_TT.spef``, ``_FF.spef``
top constraints     ``nlf_top/nlf_top.func.sdc``,        ``flow/final.tcl`` from                        run 22
                    ``.shift.sdc``                       ``constraints/nlf_top.{func,shift}.sdc``
top bump sites      ``nlf_top/nlf_top.bumps.txt``        ``flow/nlf_top/pdn.tcl``                       run 22
==================  ===================================  =============================================  =====

Release 1.1 views
~~~~~~~~~~~~~~~~~

Release 1.1's views are built by ``make handoff`` at commit ``3c24ea3``, into
``build/handoff_1v1``, with the same names and the same checks. The top's GDS,
DEF, netlist, SPEF and SDC come from the ECO database of run 14, and the bump
sites and the engine's views are 1.0's. From release 1.2 on, ``make handoff``
writes one set of views, of the flow's two levels, into ``build/handoff``.

The engine's timing views are written from its routed database with the
extracted parasitics and the clock tree built, from the functional constraints
less their ``set_driving_cell`` lines, in one session for each corner. The clock
pin carries the engine's insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), and every other pin its setup and hold or
clock-to-output arcs against ``clk``. The abstract blocks M1 to M6 over the
whole engine and gives ``VDD`` and ``VSS`` as pins on M6. The top routes over
the engines on M7 and above.

Both netlists hold the fill, decap and tap cells, with no connections, as the
final stage writes them. The kit's SRAMs have no layout, so they stay empty
cells in both GDS files.

Constraints
~~~~~~~~~~~

The committed constraints set each port budget from the mean clock arrival at
the level's registers with procedures that they source from the sign-off tool
(``/opt/signoff/sdc.tcl``), which a receiver does not have. The hand-off
therefore carries the constraints as the final stage writes them, after the
tree, where each budget is a plain ``set_input_delay`` or ``set_output_delay``
with its reference pin. They hold
the same clocks, modes, drivers, loads, derates and exceptions as the committed
files.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, with a single corner, and the final
stage extracts once. The three SPEF files of a level are that one extraction
under each corner's name, and they are equal byte for byte. The hand-off script
stops if the rules file ever holds more than one corner, since a copy would then
no longer stand for the other corners.

Checks before the copy
~~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_views.py`` stops on the first view that fails:

==================  =================================================================================
view                checked
==================  =================================================================================
abstract            ``CLASS BLOCK``, pins equal to the netlist's ports, ``VDD`` and ``VSS`` as supply
                    pins, blockages on M1 to M6
timing              pins equal to the netlist's ports, insertion on ``clk``, an arc on every port
                    except inputs with no load and the groups named in ``MODEL_UNTIMED``, and a
                    different operating condition in each corner
netlists            the module of each level, four ``nlf_engine`` instances in the top
parasitics          the design name, and one corner in the extraction rules
constraints         the level's name, a clock on ``clk``, and no sourced file
top layout          one top cell, and an ``nlf_engine`` cell with exactly the instances and shapes of
                    the engine's own GDS, placed four times
top placement       four ``nlf_engine`` components
bump sites          ``VDD`` and ``VSS`` only, and the same sites as ``signoff/nlf_top.bumps.toml``
==================  =================================================================================

On runs 17 and 20 the engine views carry 728 signal pins, every input with an
arc. The top's GDS holds the engine with 525,285 instances and 373,918 shapes,
as the engine's own does. The bump sites give 1,664 ``VDD`` and 1,456 ``VSS``
feed points, 16 for each bump (``build/handoff/manifest.csv``).

Engine views against flat timing
--------------------------------

The top is signed off with the engines as their Liberty views, so the views must
time the engine border as the engine itself does. ``scripts/model_timing.tcl``
times the routed top with its own netlist and SPEF and the engine views, in one
session for each mode and corner, and writes the worst path through every engine
pin. ``scripts/flat_timing.tcl`` (``doc/timing.rst``) times the same top flat,
with each engine's netlist and SPEF, and writes the worst path of each engine
port group. ``scripts/model_check.py`` compares the two for each group and
engine, setup at SS and hold at FF, each group in the mode that uses it. The
scan groups are taken in ``shift`` and all others in ``func``.

The difference is the views' slack less the flat slack, so a positive figure
means that the views promise more than the flat run. Where the far end of the
path is a register of the top, that is the slack difference itself. Where it is
a chip port, as for ``scan_in`` and ``scan_out``, the slack also carries the
port's budget, which counts from the mean clock arrival at the level's
registers. With the engines as views that mean covers the top's registers only:
in run 22 it lies 2.3 ps earlier at SS and 1.9 ps earlier at FF than the mean
over both levels (382.0 against 384.3 ps, and 240.2 against 242.1 ps, from
``doc/clock_arrival.rst``).
For these paths we compare the same chip port in both runs at the engine pin
(the required time for an input, the arrival for an output), which leaves the
budget out.

.. include:: model_check.rst

The figures are from runs 17 and 20 (release 1.2). Every timed group agrees
within 1.6 ps for setup and 0.5 ps for hold; on 1.0's runs 9 and 11 the figures
were 3.6 and 1.3 ps. ``scan_en`` has no arc in the views, because the functional
constraints that the views are written from hold it at 0. Its paths into the
engines in ``shift`` are timed only flat, where they keep 2,239.8 ps of setup and
209.6 ps of hold slack.

Tolerance
~~~~~~~~~

We hold the views to 10 ps, for setup and for hold, and the check fails beyond
that in either direction. The two faults that views are known to carry are far
larger. Counting the clock port's driving cell into every arc adds about 25 ps
on this kit, and a fast view written with the slow corner loaded as well takes
the slow clock-to-output. On the other side, hold inside a block has been seen
4 to 6 ps worse flat than alone, and the tolerance leaves room for differences
of that size. 10 ps is also half of the 20 ps of hold that each side of the
engine border keeps for the other.

We also wrote the SS and FF views again from the full functional constraints,
``set_driving_cell`` included. Both files came out equal byte for byte to the
flow's, so the layout tool's timing model does not show the first fault. The flow
still strips those lines.

Running it
----------

``make handoff`` builds every stage that a view needs, writes the views into
``build/handoff`` (``HANDOFF``), and runs ``make model-check``, which times the
top with the views (``build/analysis/model``), takes the flat runs of the routed
top, and rewrites ``doc/model_check.rst``. The table is written even when the
check fails, and the target then fails. The tolerances are
``MODEL_SETUP_TOLERANCE`` and ``MODEL_HOLD_TOLERANCE`` in ``flow/analysis.mk``.
The views are copied again only when the content of a source changes.

Each check was seen to fail on a bad input:

======================  ===========================================================  ==========================================
script                  bad input                                                    result
======================  ===========================================================  ==========================================
``model_check.py``      views of the placed engine (``ENGINE_VIEW_STAGE=3_place``),  every timed group fails, up to 477.5 ps
                        with ideal clocks                                            for setup and 324.9 ps for hold
``model_check.py``      the TT view given as the FF view                             11 groups fail hold, from -14.1 to
                                                                                     +47.8 ps
``model_check.py``      ``scan_en`` not named as untimed                             stops, no path through the views
``handoff_views.py``    the TT view given as the FF view                             stops, two views share one operating
                                                                                     condition
``handoff_views.py``    the top's GDS with the engine cell emptied                   stops, the engine holds no instances
                                                                                     or shapes
======================  ===========================================================  ==========================================

Scan chains of the handed-off netlists
--------------------------------------

``make check-scan`` (``doc/checks.rst``) simulates the shift of every chain on
the netlists that are handed off, ``6_final.v`` of each level, with the engine's
in all four engines of the top. On runs 17 and 20 (1.0's runs 9 and 11 had 7,221
flops an engine and 41,042 at the top):

=========  ======  =====  =====================================================
level      chains  flops  chains and their lengths
=========  ======  =====  =====================================================
engine     8       7226   8 of 903 or 904 flops
top        40      41077  32 through the engines (903 or 904), 6 on ``clk``
                          (1640), 2 on ``ring_clk`` (1166 or 1167)
=========  ======  =====  =====================================================

Every chain shifted its pattern bit for bit. A copy of run 8's engine netlist
with the ``SI`` of one flop of chain 6 left unconnected failed
(``runs/scan_cut_chain.txt``).

Not covered
-----------

- The timing views are written from the functional constraints only. Shift
  timing through the engines rests on the flat runs.
- TT is not compared with flat timing, since the flat runs time SS and FF.
- The hand-off carries no LVS netlist with supply connections and no power
  views.

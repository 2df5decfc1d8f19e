Release 1.1 ECO: per-block filter-off
=====================================

Release 1.1 lets the west sender switch the filter off for single blocks while
the parameters stay valid. West bit 95 becomes ``off``, and the ring register
CONTROL (0x0004) gains ``off_enable``, which a two-stage synchronizer brings
into ``clk``. A block whose tag takes ``off`` is sent with candidate 0 and
``forced`` clear. The rules are in the interface note (Izoard-NLF interface,
section Filter-off) and the specification (section Filter-off). The engine is
not touched, and the top is changed as an ECO on its routed 1.0 database.

The 1.0 RTL in ``rtl/`` stays as it is, so that make still builds release 1.0.
The RTL, model and bench changes are patches in ``eco/``, which
``make eco-sources`` applies to a copy in ``build/eco/src``.

Method
------

We synthesize the patched RTL with the 1.0 synthesis script (engine as a black
box) and take the difference to the routed 1.0 top from the two netlists:

- ``scripts/eco_patch.py`` simulates both netlists on the same random words,
  with every register, input port and macro output as a free input paired by
  name. A net of the new synthesis whose word equals a routed net, or its
  complement, is a candidate for reuse. Rare conditions (an address decode)
  seldom show in random words, so each reuse is proved with an SMT solver
  (z3). A candidate that fails its proof is not used.
- A register that is new gets a copy of its cone down to proved routed nets.
- A register of the start whose next state changed keeps its old cone. Where
  one new register changes it under a single cube of inputs (with at most one
  routed net beside the cube), the cube is built and forces the old D to the
  value that the new cone gives there. Otherwise a mux, selected by the new
  registers that the cone reads, takes a copy of the new cone. In both cases
  the solver first proves that the new cone equals the old one with those new
  registers clear.
- The result is an edit list (``build/flow/nlf_top_eco/patch.tcl``), which is
  not committed.

``flow/nlf_top_eco/eco.tcl`` then edits the routed 1.0 top
(``build/flow/nlf_top/6_final.odb``):

- Fill comes out. Every other start cell keeps its place and size, and the
  start cells are locked while new cells are legalized. The repair may change
  only new cells and nets with a new pin, since every other start cell and net
  is held dont_touch.
- Each new flop is the scan twin of its synthesized flop. Each new cell starts
  at the mean place of the cells it meets. The west port register starts at its
  pin buffer, in the port band.
- The clock leaf of each new flop is chosen first by the root that synthesis
  gives its register (the port, or the clock gate whose copies the tree holds),
  then by arrival. Among the leaves of that root near the flop, it takes the one
  whose arrival is closest to the mean arrival of those leaves' sinks. The west
  port register takes a leaf that already clocks west port registers (review
  finding C5).
- ``west_data[95]``, which had no load in 1.0, gets a pin buffer.
- Each new flop is stitched into the chain of its clock just ahead of the
  nearest start flop on the same root port, never ahead of a synchronizer's
  first stage.
- Setup and hold are repaired twice on the new paths: first on placement
  estimates, then on wires extracted from the first route. Only nets with a new
  pin lose their wires, and the router routes them again.
- Fill goes back in, and the 1.0 final stage (``flow/final.tcl``) extracts and
  writes the hand-off files. The GDS is merged as for 1.0.

``make eco-top`` runs all of it. ``make signoff`` runs it after the 1.0
levels, then signs off ``nlf_top_eco`` and runs ``make eco-checks``.

Cells and nets touched
----------------------

The patch of run 14 (``build/flow/nlf_top_eco/patch_report.txt``) adds 12
registers and 75 gates, and changes the next state of five start registers.
The solver ran 134 proofs, and 44 word matches failed theirs, so those nets
were copied instead.

==========================================  =====  ===============================================
registers                                   gates  how
==========================================  =====  ===============================================
``u_in_dist.port_data[95]``                 0      the pin buffer drives it
``u_in_dist.u_frame.store_off[0..1]``       2, 2   capture enable reused from the start
``u_in_dist.u_frame.ready_off``             10     copy of the ready decode of ``tick``
``u_weight_seq.queue_off[0..1]``            15, 2  copy of the queue's case logic
``u_weight_seq.compute_off``                3
``u_rd_decision.entry_off[0..1]``           3, 3
``u_ring_node.off_enable``                  12     copy of the CONTROL write decode
``u_off_sync.stage1``, ``u_off_sync.q``     1, 1   an inverter each, from the flops' QN
``u_rd_decision.result_candidate[0..3]``    24     mux behind ``entry_off[0]`` or ``entry_off[1]``
``u_ring_node.ring_out_data[0]``            13     the read of CONTROL as one cube of ring inputs,
                                                   with the ring reset, ORed into the old D
==========================================  =====  ===============================================

A copy of the whole new cone of ``ring_out_data[0]`` took 95 gates, because
synthesis folds ``off_enable`` deep into the read mux. The cube form needs 13.

Beside them the stage adds the pin buffer of ``west_data[95]``, 16 buffers of
setup repair and 20 of hold repair, all on new paths: 124 cells in all. No start
cell moves, goes or changes size, and 229 nets lose their wires and are routed
again (``eco_cells.txt``), with no router violation.

Clock leaves of the new flops, with the late arrival at SS of the chosen leaf
and the mean of its root's leaves near the flop:

==========================================  ======================  ========  ========
register                                    root                    leaf ps   mean ps
==========================================  ======================  ========  ========
``u_in_dist.port_data[95]``                 west port leaf          373.1     373.1
``u_in_dist.u_frame.ready_off``             distributor gate        379.6     379.2
``u_in_dist.u_frame.store_off[0]``          distributor gate        381.2     378.5
``u_in_dist.u_frame.store_off[1]``          distributor gate        375.1     377.4
``u_off_sync.stage1``                       ``clk``                 383.4     383.0
``u_off_sync.q``                            ``clk``                 383.1     382.4
``u_rd_decision.entry_off[0]``              ``clk``                 375.9     375.8
``u_rd_decision.entry_off[1]``              ``clk``                 376.1     376.1
``u_weight_seq.compute_off``                ``clk``                 375.2     376.3
``u_weight_seq.queue_off[0]``               ``clk``                 389.2     388.6
``u_weight_seq.queue_off[1]``               ``clk``                 388.4     388.7
``u_ring_node.off_enable``                  ``ring_clk``            244.2     244.2
==========================================  ======================  ========  ========

The new flops went into top chains 32 to 35 (``clk``) and 38 (``ring_clk``,
for ``off_enable``). The longest chain grew from 1,638 to 1,643 flops.

The picture marks the new cells on the routed top: logic and flops in red,
setup repair in blue, hold repair in yellow (``doc/eco_top.png``, from
``scripts/eco_picture.py``).

.. image:: eco_top.png
   :width: 100%

Results
-------

Run 14 is the ECO stage, run 15 the project's checks on its database
(``runs/r15_top_eco_checks.rst``) and run 16 the sign-off of ``nlf_top_eco``.

==========================================  ======================  ======================
figure                                      1.0 top (run 11)        1.1 top (run 14)
==========================================  ======================  ======================
setup at SS, top's own paths (flow)         +74.5 ps                +44.5 ps
setup at SS, flat over both levels          +9.9 ps                 +9.9 ps
hold at FF, flat, func and shift            +9.0 ps                 +9.0 ps
insertion at SS and FF                      408.6 and 260.4 ps      408.6 and 260.5 ps
skew across levels at SS and FF             55.9 and 38.4 ps        55.9 and 38.4 ps
skew in an engine at SS and FF              19.9 and 12.7 ps        19.9 and 12.7 ps
hold buffers, share of cell area            3.06%                   3.08%
SLVT cells                                  7.48%                   7.46%
cells                                       55,098                  55,222
scan flops, longest chain                   41,042, 1,638           41,054, 1,643
==========================================  ======================  ======================

The worst path of the top's own logic is now new: the copied ready decode from
``u_in_dist.u_frame.tick[1]`` to ``ready_off``, at +44.5 ps. The equivalence
checker proves the patched RTL equal to its synthesis, and that synthesis
equal to the ECO netlist register by register (``make eco-eq``). The engine's
layout and views keep the digests of the 1.0 build
(``runs/release_1v0_engine.sha256``, ``make engine-unchanged``), so its 1.0
sign-off stands.

Scripts
-------

==================================  ====================================================
file                                content
==================================  ====================================================
``eco/rtl.patch``                   the RTL change
``eco/model.patch``                 the model, its tests and the case generator
``eco/tb.patch``                    the bench runs of release 1.1
``scripts/eco_patch.py``            the functional patch, with its proofs
``flow/nlf_top_eco/eco.tcl``        the ECO stage on the routed top
``flow/nlf_top_eco/settings.tcl``   its settings
``flow/top_eco.mk``                 sources, synthesis, patch, ECO, GDS, hand-off
``flow/top_eco_checks.mk``          the checks of the 1.1 top (``make eco-checks``)
``signoff/nlf_top_eco.toml``        sign-off of the 1.1 top, with its ``[frozen]`` table
==================================  ====================================================

What was not checked
--------------------

- The solver proves each reused net, and the equivalence checker proves the
  result. The patch script itself is tested only by those proofs and by the
  fault that ``make eco-eq-fault`` plants in an ECO gate.
- The bench's window cases run in zero-delay simulation, where a block at c2
  always sees the new value. Sets at c1 and c2, and a ring reset at c1 or c2,
  are not run (Izoard-NLF verification, section Release 1.1).
- The mutant that inverts the reset of ``queue_off[1]`` survives, because slot 1
  of the ready queue is never filled under the schedule.

Izoard-NLF own netlist and layout checks
========================================

The sign-off run judges timing, layout, equivalence and the bench on the RTL and
the netlists. A few rules of the filter fall outside it: the depth of the weight
path, the share of hold buffers and SLVT cells, the scan chains in shift mode, and
the state of the control outputs after reset in a four-state simulation. We check
these with four short scripts in ``scripts/``. Each prints one line per item and
a last line with its verdict and figure, and exits with 1 on a miss. A missing
file, a line it cannot parse or a simulation that does not finish counts as a
miss.

The make targets are in ``tools/checks.mk``. ``make own-checks`` runs all four,
and each can run alone.

Checks
------

=====================  ==========================================  ==============  ==========================  ==============================================
check                  measures                                    limit           make target                 bad input seen to fail
=====================  ==========================================  ==============  ==========================  ==============================================
weight path            register stages from the read data of the   5 cycles        ``check-weight-path``       top netlist with two more registers in front
                       weight SRAMs to the MAC operand registers,  (plan 4)                                    of ``u_engine2``'s ``wt_data`` pins, which
                       for each engine copy                                                                    read 6 stages for ``u_engine2``
hold buffers           area of the buffers that every hold repair  7% of cell      ``check-hold-slvt-engine``  engine placement repaired with a 90 ps hold
                       inserted, over the area of all standard     area (plan 5%)  ``check-hold-slvt-top``     margin (19,171 buffers, 21.5%); the routed
                       cells of the level                                                                      engine with 3,200 ``hold_eco_<N>`` buffers
                                                                                                               added (7.14%)
SLVT cells             SLVT cells over all standard cells of the   32% of cells    as above                    engine placement with every RVT master swapped
                       level                                       (plan 25%)                                  for its SLVT twin (79.8%)
scan shift             every chain shifts a pattern longer than    every chain     ``check-scan-engine``       engine netlist with the ``SI`` of one flop of
                       its longest chain from ``scan_in`` to                       ``check-scan-top``          chain 5 tied low, and another with its ``SE``
                       ``scan_out``, bit for bit                                                               tied low (473 of 967 bits wrong); run 8's final
                                                                                                               engine netlist with one ``SI`` cut
                                                                                                               (``runs/scan_cut_chain.txt``)
four-state reset       no unknown ``east_valid``,                  no failure      ``check-reset-x``           the current RTL, whose first block after
                       ``ring_out_valid`` or ``east_data`` while                                               power-up carries X in ``east_data``
                       valid after reset, at the minimum reset
                       length and after a core reset
=====================  ==========================================  ==============  ==========================  ==============================================

Weight path
-----------

The script reads the synthesized netlists of both levels with the slow Liberty of
the kit and the SRAMs. It starts at every ``rd_out`` bit of the ``fakeram7_64x256``
macros and follows the data forward through combinational cells. A flop adds one
stage when the data reaches its ``D`` pin. At the engine boundary the stage count
reached at each ``wt_data`` pin of a copy is carried into the engine's own
netlist, and the search goes on to the ``weight_op`` registers of the MAC columns.
The figure for a copy is the largest of the fewest stages to each of its 512
operand bits. Every operand bit must be reached. The script also prints the
registers on one of the longest paths, which on the current netlists are the
station copy, ``wt_in_data``, ``weight_reg`` and ``weight_op``.

Hold buffers and SLVT cells
---------------------------

The script reads the components of a level's DEF and the kit's LEF sizes. Standard
cells are those of class ``CORE``, without taps, fill and decap. Macros and the
engine blocks are left out at the top. A hold buffer is an instance whose whole
name matches ``HOLD_BUFFER_NAME`` in the Makefile: ``hold`` and a number, as the
router names the buffers of hold repair, or ``hold_eco_`` and a number, as the
post-route stage names the buffers that it puts at a pin. The flow's stage
records count hold buffers by the same pattern. A test of the prefix alone would
also count registers of the RTL such as ``hold_count``. SLVT cells are those
whose master ends in ``_SL``.

The stage is set by ``HOLD_STAGE`` (``3_place`` until the clock tree is built).
Hold repair runs after the tree, so the figure for hold buffers means little
before then.

Scan shift
----------

Each level's final routed netlist (``6_final.v``, the netlist that is handed off)
is simulated as written, with cell models that are built from the kit's slow
Liberty at run time and empty modules, written from the kit's LEF, for the fill,
decap and tap cells in it. The clock gate takes its model from ``tb/models``, since
Liberty describes it by a state table, and so do the SRAMs. The testbench
``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and ``scan_mode`` at 1, drives
every ``scan_in`` with its own pseudo-random sequence and logs every ``scan_out``
before each rising edge.

The script traces each chain in the netlist from its ``scan_out`` back to its
``scan_in``, through buffers, inverters and scan flops. It takes the polarity of
each stage from the Liberty functions, so it knows each chain's length and whether
the chain inverts (the scan flops have only ``QN``). Output bit t of a chain of L
flops must then equal input bit t - L, inverted for an odd chain. The pattern is
64 bits longer than the longest chain, and bits before the first pattern bit
arrives are not compared. A chain that the trace cannot follow fails.

At the top, the engine chains pass through the engines. We instantiate the
engine's final netlist in all four engines, so those 32 chains are simulated
through the real engine flops, and the trace takes each engine chain's length and
polarity from the engine's netlist. ``ring_clk`` is driven by the shift clock,
since no chain crosses between the clocks.

Four-state reset
----------------

The script runs the top-level testbench in the simulator's four-state mode with
``+test=reset_min`` and ``+test=core_reset``, and fails unless each run ends with
``BENCH PASS``. The testbench already checks ``east_valid`` and
``ring_out_valid`` for X once their reset has been applied, and ``east_data`` on
every valid beat, so the script counts those reports and prints the first of them.
Note that the two-state runs of sign-off cannot see an unknown, because every bit
starts at 0 or 1 there.

Equivalence
-----------

We prove the last netlist of the layout flow at each level equal to the RTL. The
engine is checked as routed, with its scan chains, clock tree, hold buffers and
resized cells. The top is checked at the latest layout stage on disk, with the
four engines as black boxes that are compared at their pins. The SRAM macros are
compared at their pins at both levels.

The reference is the RTL elaborated without optimisation. A second synthesis
run in ``build/eq`` writes the inner stages of the flow's synthesis, which guide
the search but are not trusted by the checker. Its netlist is the same, byte for
byte, as the one the flow placed. Against the RTL, registers are not paired by
name. Each power-up state of the netlist must behave as some power-up state of
the RTL, and every output and macro pin must then agree on every cycle.

The top is proved in two links. The placed netlist is proved against the RTL as
above. The later stage is then proved against the placed netlist, register by
register, with every register paired by name and every register input, output
and macro pin compared. Both links read the same placed netlist, so together
they prove the later stage equal to the RTL.

============  ========================  ==================  ==================  ========  ======
level         netlist                   compared with       start               run time  result
============  ========================  ==================  ==================  ========  ======
engine        routed (``6_final.v``)    RTL                 two cycles of       542 s     equal
                                                            ``rst_n``
top, link 1   placed (``3_place``)      RTL                 any power-up state  11 s      equal
top, link 2   routed (``6_final.v``)    placed netlist      any power-up state  3 s       equal
                                                            with the copies of
                                                            a gate alike
============  ========================  ==================  ==================  ========  ======

Run times are wall-clock times with 4 threads on a shared machine. Link 2 paired
12,194 registers and took 20 gate copies as copies of their original.

Clock gate copies at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree builder copies the clock gates. At the top 8 become 28 (for
example ``u_in_dist.u_gate.u_gate`` and ``u_gate_1`` to ``u_gate_8``), and in the
engine 2 become 14. The latch of each copy powers up on its own, so the routed
netlist has power-up states in which flops behind one copy of a gate are clocked
and flops behind another are not. The RTL has no such state, and the proof from
any power-up state ended without an answer, although the placed top, before
the copies exist, closes in seconds.

A reset removes these states, because every gate opens while its reset is held
(its enable is ``enable | reset``). The core gates open 4 ``clk`` cycles after
``rst_n`` falls, behind the synchronizer and the reset pipeline, and the ring
gates at once, so 100 ns of ``rst_n`` leaves every copy open. Note that
``scan_mode`` must be held at 0 with the resets, because in test mode it keeps
the synchronized resets released. The checker cannot hold a reset over many
cycles of two clocks, however. With both clocks named it applies the reset
without a clock tick, and its per-clock reset sequence is limited to 64 rounds
that count as power-up. Neither opened the gates.

We therefore prove the routed top against the placed one, where every register
has a partner of the same name. That proof takes the copies of a gate to power
up alike, which the reset makes true as shown above.

===========================================  ==========  ==============
top after the clock tree, against the RTL    run time    result
===========================================  ==========  ==============
any power-up state (``5_1_grt``)             830 s       no answer
both resets and ``scan_mode`` held, 136      1,526 s     no answer
``clk`` cycles
as above, registers that the reset leaves    1,552 s     no answer
unset chosen after it
as above, 64 rounds of both clocks           1,598 s     no answer
clock gates read as enables of their flops   726 s       stopped, no
                                                         answer
layout stages added to the search guide      971 s       no answer
two links (placed, then routed)              11 + 3 s    equal
===========================================  ==========  ==============

All but the first ran on ``6_final``, and the checker's own lines from them are
kept in ``tools/eq_top_runs.txt``. The machine was shared and at times loaded
far beyond its 15 cores, so the times of the runs without an answer are long.
The engine proof closes with its one clock and two reset cycles, and needs no
second link.

What is held and left out
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scan_en`` is held at 0 on both sides, so the stitched chains and the test
  enables of the clock gates stay closed. Shift mode is covered by the scan
  shift check above.
- ``scan_out`` is removed from the reference and from a copy of the netlist. The
  RTL ties the top's own chains to 0 and the layout stitches them, so the two
  cannot agree there. The engines' ``scan_out`` pins go with it at the top.
- Taps, decaps and fill are dropped from the copy. They have no connections and
  no Liberty model.
- At the top, pulses on clocks and resets and the crossings between ``clk`` and
  ``ring_clk`` are not checked, because the checker's guard against them is
  turned off for a design with two clocks. The crossings are listed in
  ``doc/crossings.rst``.
- Link 2 takes the copies of a clock gate to power up alike. Before the first
  reset they may differ, and the routed top is not compared in that state.
- The engine proof starts from a synchronous reset held for two cycles, which
  lets each clock gate, whose latch powers up unknown, pass a reset edge to its
  flops. The interface asks for a far longer reset (100 ns).
- Registers that no output or macro pin depends on have no partner and are not
  compared. The engine RTL has 83 such register bits, which synthesis removed.

A run that ends without an answer, or is stopped by its time budget
(``EQ_WALL``, 3600 s), fails like a difference. Only a proof passes.

Targets
~~~~~~~

``make eq`` runs both levels, and ``eq-engine`` and ``eq-top`` run one each.
``TOP_EQ_STAGE`` and ``ENGINE_EQ_STAGE`` choose the layout stage, for example
``TOP_EQ_STAGE=6_final`` once the top is routed. A stage before ``6_final`` is
written from its database into ``build/eq/netlists``. ``eq-top`` always writes
the placed netlist for link 1, and runs link 2 for any stage after placement.
The targets depend on the layout databases. While the layout is being worked
on, pass ``-o`` with the paths of ``3_place.odb`` and of the checked stage, and
check with ``make -n`` that no layout stage is run.

``make eq-fault`` runs the same checks on a copy of each netlist in which the
first ``XOR2x2`` is replaced by an ``XNOR2x2``, and passes only when the checker
finds the difference. At the top the fault goes into the stage under check. In
link 2 the checker names the differing points but, with copies of gates that it
has not yet paired, gives no trace and ends without a verdict. The fault target
counts that end as found, and only that one. A run out of time does not count.

=============  ======================================  ========  =====================
level          changed cell                            run time  result
=============  ======================================  ========  =====================
engine         ``_36778_`` (``XOR2x2_ASAP7_75t_SL``)   178 s     not equal
top, link 1    ``_46252_`` (``XOR2x2_ASAP7_75t_R``)    98 s      not equal
top, link 2    ``_46252_`` (``XOR2x2_ASAP7_75t_R``)    27 s      ``ring_out_data[57]``
                                                                 differs, no trace
=============  ======================================  ========  =====================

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
hold buffers           area of the cells that hold repair          7% of cell      ``check-hold-slvt-engine``  engine placement repaired with a 90 ps hold
                       inserted, over the area of all standard     area (plan 5%)  ``check-hold-slvt-top``     margin (19,171 buffers, 21.5%)
                       cells of the level
SLVT cells             SLVT cells over all standard cells of the   32% of cells    as above                    engine placement with every RVT master swapped
                       level                                       (plan 25%)                                  for its SLVT twin (79.8%)
scan shift             every chain shifts a pattern longer than    every chain     ``check-scan-engine``       engine netlist with the ``SI`` of one flop of
                       its longest chain from ``scan_in`` to                       ``check-scan-top``          chain 5 tied low, and another with its ``SE``
                       ``scan_out``, bit for bit                                                               tied low (473 of 967 bits wrong)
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
name is ``hold`` followed by a number, which is how the router names the buffers
of hold repair. A name test alone would also count registers of the RTL such as
``hold_count``. SLVT cells are those whose master ends in ``_SL``.

The stage is set by ``HOLD_STAGE`` (``3_place`` until the clock tree is built).
Hold repair runs after the tree, so the figure for hold buffers means little
before then.

Scan shift
----------

The router's database of each level is written out as a netlist with the taps and
fill left out, and simulated with cell models that are built from the kit's slow
Liberty at run time. The clock gate takes its model from ``tb/models``, since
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
engine's own placed netlist in all four engines, so those 32 chains are simulated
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

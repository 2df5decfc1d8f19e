Design review
=============

The plan was reviewed before design work by readers who had only the requirements
and the plan. Each finding below has its failing case, the fix now in the
specification, and the bench run, script or flow run that covers it. Bench runs
are named by their ``+test`` value.

First review
------------

====  ========  ===========================================  ==========================================  ===============================
id    severity  failing case                                 fix                                         covered by
====  ========  ===========================================  ==========================================  ===============================
R1    serious   Throughput measured from the ready beat      ``block_cycles`` is 1024 plus the largest   ``workload`` (figures and the
                fails at each row end, where two blocks      service time, a service starting at the     n + 2 assertion), goal in
                become ready at once and the last waits      later of ready and the previous block's     sign-off
                for the other's compute.                     first east beat. The bench asserts every
                                                             block's last east beat before block
                                                             n + 2's first west beat.
R2    serious   A weight or lambda change lands on a block   Blocks are tagged on their ``sob`` beat     ``commits``
                already queued, or part-way through a        with QP, slice type, weight pair, lambda
                block's compute.                             copy and ``params_valid``.
R3    serious   A synchronous reset does not reach flops     The clock gate's enable is the functional   four-state simulation at the
                behind a closed clock gate, leaving X.       enable or the domain's reset; the minimum   minimum reset length
                                                             core reset covers sync, pipeline, gates.    (``make check-reset-x``)
R4    serious   The lambda copy reads live ring registers    The copy is made in one ``clk`` cycle       ``commits``, ``ring_reset``
                while the host writes the next table.        when the commit arrives; tables are
                                                             locked until the acknowledge returns.
R5    serious   A load straight after a commit overwrites    Launches are refused while a block in       ``commits``
                the set about to become active.              flight uses the next pair; a second commit
                                                             is refused while the first is open.
R6    serious   A core reset in mid-handshake writes a       Hold register loaded at the launch; the     ``handshake``
                mixed or doubled weight word.                core captures its own copy; the core
                                                             ignores a request high before its reset
                                                             ended; the ring node drops the transfer
                                                             and marks the set incomplete.
R7    serious   Weight macros under the engines' weight      Weight macros in the west part of the       top global route; the weight
                pins block the station wires.                spine, station copies at the centre.        pairs' shared channel was
                                                                                                         widened to 19.4 um to fit
R8    serious   Engine area under-counted.                   Engine outline from the first synthesis     trial synthesis and the
                                                             at 62% utilization.                         floorplan check
R9    serious   The IR split ignores where the power is.     0.5% engine, 2.5% top, feeds at most 45 um  sign-off ``ir`` at each level
                                                             apart, M7 straps over the engines.          (engine 0.47% then; top 0.90%, run 21)
R10   minor     ``scan_en`` registered in the engines would  ``clk``, ``rst_n`` and ``scan_en`` are not  scan shift simulation
                stop every chain.                            registered at the engine edge.              (``make check-scan``)
R11   minor     The picture's bottom edge falls inside a     ``rows`` in the sideband; rows below are    ``edges``
                block at 1080 lines.                         replicated and left out of the distortion.
R12   minor     The latency bound needs a largest gap        The next block of a row starts within       ``edges`` (2.4 T gap)
                between blocks of a row.                     2.4 T.
R13   minor     Ten engine macros along one edge cannot      Upright in mirrored pairs, pins facing      engine floorplan and placement
                all face the logic.                          shared channels.
R14   minor     The clock entry lies inside an engine and    ``clk`` enters at the south channel's       floorplan check, clock arrival
                channel repeaters get no taps.               centre; channels carry no cells.            table (``make clock-arrival``)
====  ========  ===========================================  ==========================================  ===============================

Second review
-------------

====  ========  ==========================================  ==========================================  ==============================
id    severity  failing case                                fix                                         covered by
====  ========  ==========================================  ==========================================  ==============================
S1    serious   After a core reset in mid-block the west    ``sob`` bit in the sideband; after a core   ``core_reset``
                stream is framed from parts of two blocks   reset every beat is dropped up to the
                for good.                                   first block of a picture.
S2    serious   A commit of lambda and rates alone swaps    Weight pairs swap only when a complete set  ``commits``
                back to the previous weights.               was loaded since the last swap.
S3    serious   Blocks after a core reset or at power-up    ``params_valid``, cleared by a core reset,  ``core_reset``, ``reset_min``
                use half-loaded or stale parameters.        set by a commit of a complete set; blocks
                                                            tagged without it are sent filter-off with
                                                            ``forced`` set.
S4    serious   A core reset after a commit leaves the      The ring node, on seeing a core reset,      ``handshake``, ``core_reset``
                ring refusing the reload.                   drops open transfers and commits and
                                                            releases the table lock; the core ignores
                                                            requests raised before its reset ended.
S5    serious   A ring reset during a commit clears the     LAMBDA, RATE and the hold register have     ``ring_reset``
                tables the core is copying.                 no reset; after a ring reset they stay
                                                            locked until the core is idle.
====  ========  ==========================================  ==========================================  ==============================

Review of the routed design
---------------------------

This review read both routed levels of run 8 and the repository around them.

====  ========  ==========================================  ==========================================  ===============================
id    severity  finding                                     fix                                         covered by
====  ========  ==========================================  ==========================================  ===============================
T1    minor     The six spare bits of the schedule token    The token is cut to 26 bits, and the        runs 9 and 11 (first rebuild
                are unread engine inputs, fed by 24         station flops of the spare bits go with     of both levels after the
                constant station flops.                     it. This is a change after the RTL freeze.  change), sign-off ``rtl``
T2    minor     The engine has no layout picture, and the   Both levels' pictures are made at 1800 px   ``make route-engine route-top``
                top's is 640 px wide.                       by ``flow/picture.tcl`` and committed.
T3    minor     The run table stops at run 4.               ``runs/index.rst`` lists every run that     ``runs/index.rst``
                                                            has a record.
T4    minor     README figures do not name their run and    Each figure names its run and the commit    ``README.md``
                commit.                                     it comes from.
T5    minor     The README gives measured cell counts       The README states the 62,000 and 30,000     ``README.md``
                without the specification's estimate or     cell estimates and why 8 columns is the
                why MAC_COLUMNS is 8.                       nearest width that the memory plan allows.
====  ========  ==========================================  ==========================================  ===============================

Review of release 1.1
---------------------

This review read the filter-off rules of release 1.1 (Izoard-NLF interface,
section Filter-off) and the RTL change before the ECO. Findings C6 to C9 came
from reading the RTL change and the integration note against those rules. The
bench runs named are those of the 1.1 bench (``+test=NAME``), and run 16 is
the sign-off of ``nlf_top_eco``.

====  ========  ============================================  ============================================  ============================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ============================================
C1    serious   A 1.0 sender switches the filter off unseen.  ``off`` acts only while CONTROL               bench run ``reset_min +bit95=random``
                The 1.0 bench drives bit 95 at random on      ``off_enable`` is set. A ring reset clears    (random bit 95 with ``off_enable`` clear,
                ``sob`` beats, and an undriven pin reads X.   it, and a host that keeps to the 1.0 map      beat for beat against the 1.0 output);
                                                              never sets it.                                four-state run with X on bit 95 (``make
                                                                                                            check-reset-x-eco``); bench run
                                                                                                            ``off_window`` (sets and clears in
                                                                                                            mid-picture)
C2    minor     Clock leaves chosen by arrival alone ignore   Each new flop's leaf is chosen first by the   run 16: ``equiv`` and ``rtl`` of
                the clock gates. The port register on the     gate that synthesis of the patched RTL gives  ``nlf_top_eco`` (the ECO netlist against the
                distributor's gated leaf misses ``sob``       its register, then by arrival.                patched RTL) and ``gatesim`` (the bench on
                beats after an idle gap, and tag bits on an                                                 the ECO netlist); ``make eco-eq``
                ungated leaf load in idle cycles.
C3    minor     The first list of tag copies missed the       The nine copies in the specification          run 16: ``equiv`` and ``rtl``; bench run
                sequencer's queue and compute copies, and     (Filter-off). The gate acts on the            ``off_blocks`` (a block with ``off`` set and
                named the merger's copies, which synthesis    decision's result select only, never on the   parameters valid leaves with candidate 0 and
                removes.                                      ``params_valid`` bit behind ``forced``.       ``forced`` clear)
C4    minor     A core reset does not clear ``off`` with the  ``off`` follows the reset of each tag         four-state run after reset (``make
                rest of the tag state. A reset added to the   register that it sits beside.                 check-reset-x-eco``); bench run
                new bits alone would fail equivalence.                                                      ``off_blocks`` (a core reset cuts an ``off``
                                                                                                            block in flight)
C5    minor     The new west input needs the port-register    The port register goes on a leaf that         run 16: ``clocks`` (port registers),
                clock test and a port buffer. A leaf inside   already clocks west port registers, and the   ``electrical``, ``slack`` (hold at FF)
                the top's spread can lie 38 ps from the port  pin gets a buffer.
                registers' mean, against sign-off's bar of
                5% of the period or 30 ps, and
                ``west_data[95]`` has no input buffer in
                1.0.
C6    minor     A ring reset in mid-picture clears            The interface note gives the clear and its    bench run ``off_window`` (a ring reset while
                ``off_enable``, and blocks with bit 95 set    window. The host writes CONTROL again after   an ``off`` block computes, then a block at
                are filtered from its window on. A host that  every ring reset (integration note).          c3 that must not be off); bench run
                set CONTROL once at start-up goes on asking                                                 ``off_blocks`` (CONTROL read back)
                for filter-off that is no longer honoured.
C7    minor     A 1.0 host may write 1 to 0x0004, which 1.0   The integration note promises the 1.0         integration note, section Release 1.1
                leaves unmapped and ignores. In 1.1 that      behaviour to a host that writes no address
                sets ``off_enable``, and a 1.0 sender's       outside the 1.0 map, and keeps CONTROL at 0
                random bit 95 then switches blocks off as in  while the west neighbour is a 1.0 design.
                C1.
C8    minor     A chip that leaves ``west_data[95]``          The integration note requires the pin to be   integration note, section Release 1.1
                unconnected, which is harmless in 1.0 where   driven to a level.
                the pin drives nothing, floats the input of
                the new port buffer. ``off_enable`` keeps
                the logic safe, but the buffer can draw
                current through both transistors.
C9    minor     A chip that keeps the 1.0 top's scan          The integration note lists what the chip      chain shift test on the 1.1 top (``make
                patterns shifts them through chains that are  takes anew for 1.1: the top's layout,         eco-scan``, run 15)
                up to 5 flops longer (run 15), and the        placement, netlist, parasitics and scan
                patterns fail.                                patterns.
====  ========  ============================================  ============================================  ============================================

Review of release 1.2
---------------------

This review read the release 1.2 plan (SRAM clock gating) against the released
1.1 design, its bench and its clock notes, and the kit's Liberty tables of the
clock gate and the SRAMs. Findings D1 to D6 name the check that covers each.

====  ========  ============================================  ============================================  ============================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ============================================
D1    serious   The kit's smallest clock gate cannot drive    Each gate is a large gate cell (``ICGx5`` to  sign-off's ``clocks`` and ``electrical`` at
                an SRAM clock pin. The macro's ``clk`` is a   ``ICGx8DC``) that drives the pin itself,      both levels; the post-route stage's clock
                25 fF load, and from an x1 gate the slew is   placed beside its macro, and its size is      table, with the slew of every SRAM pin at SS
                about 220 ps at TT and 250 to 360 ps at SS,   chosen with a 45 ps slew aim at SS.           (run 17)
                with up to 180 ps of delay, against a 60 ps
                slew bar and a macro table that ends at 227
                ps.
D2    serious   A gate balanced as a sink puts its macro pin  The macro pin is the balanced sink. Each      the clock arrival table (SRAM pins behind
                one gate delay late: the pin lands 50 to 70   gate hangs from a tree node one               their gates, SS and FF); the post-route
                ps late at SS, skew in an engine passes 60    gate-plus-buffer delay ahead of the flops'    stage, which fails on a pin more than 5 ps
                ps, every SRAM read path loses that time,     mean, placed by the flow's clock scripts.     from the flops' mean; flat timing; the
                and about 1,800 macro inputs need hold delay  The post-route stage sizes the buffer after   hold-buffer share
                at FF.                                        each gate for SS and FF. The enable path is
                                                              timed against that lead.
D3    serious   With the bench locked, an enable fault that   A check in a file of its own, bound to the    sign-off's ``mutants`` at both levels; the
                leaves the ports unchanged survives: a        design bench, sees each gated macro's clock   check seen to fail on planted enable faults
                widened enable clocks the macro as in 1.1.    pulse exactly in the cycles of its chip       (Izoard-NLF verification, section Release
                The engine's control mutants stood at         enable, and the enable low with no block in   1.2)
                exactly 70%.                                  flight. Stimulus and port values stay as
                                                              they are.
D4    minor     The input buffer's writes come through the    The early enable is decoded from the          engine sign-off ``slack``; flat timing
                engine's port registers, so its enable        ``qw_*`` input pins, and the engine's port    across both levels; the engine views against
                cannot be decoded a cycle early inside the    budgets and views are derived again.          flat timing
                engine from registered state.
D5    minor     ``nlf_clock_gate`` opens for the domain's     The SRAM gates take no reset term (their own  sign-off's gating checks (``slack``); the
                reset, which would put logic between the      wrapper, ``nlf_sram_clock_gate``), since a    synthesized netlist, in which every SRAM
                enable register and the gate.                 macro holds no state that a reset must        gate's enable net comes straight from a flop
                                                              clear.
D6    minor     "No change around it" needs the top's clock   Pins, pin order and outline stay those of     the pin tables of both levels against 1.1's;
                insertion and the mean arrival at its port    1.1, and the top keeps its insertion and      the clock arrival table against 1.1's; CI
                registers kept, since the west and east       port-register arrival. The 1.1-only checks
                budgets count from them. The 1.1-only checks  leave ``main``.
                (ECO stage, its configuration, the 1.0
                engine digests) would fail on a new build.
====  ========  ============================================  ============================================  ============================================

Where the build of runs 17 to 23 leaves them:

- D1, D3, D4 and D5 are met as the table says; D3's check runs in the second
  bench (Izoard-NLF verification, section Release 1.2).
- D2: every engine SRAM pin lands within 2.9 ps of the flops' mean. At the
  top, two line-store pins, which hang behind a copy of the distributor's
  gate and not behind SRAM gates, end 5.3 ps (SS) and 5.1 ps (FF) from it,
  and the row ``sram_clock_balance`` in ``tb/pending`` stays open
  (``runs/r20_top_rebuild.rst``, ``runs/r22_top_rebuild.rst``).
- D6: the pins, pin order and outline of both levels are 1.1's. A delay
  buffer ahead of the top's tree brings sign-off's clock arrival figure to
  355.3 ps at SS and 225.5 ps at FF, against 1.1's 355.2 and 224.1 ps (runs
  23 and 16). The insertion is 402.5 and 264.4 ps, against 1.1's 408.6 and
  260.5 ps (runs 22 and 15): one delay cannot restore both the mean and the
  latest arrival, and the flow holds the mean, from which the budgets count.

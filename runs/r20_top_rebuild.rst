Run 20: top rebuilt with plain gate copies, and its sign-off
============================================================

``make gds-top`` at 8 threads at commit ``7f5ca0b``, from the top's clock tree
on (the engine's stages came out byte for byte as in run 17), followed by
``make analysis``, ``make check-hold-slvt``, ``make check-scan`` and
``signoff run signoff/nlf_top.toml -j 8``.

The cause of run 19's failure
-----------------------------

Run 19's ``rtl`` check listed the clock pins of the three line-store macros
and the left-halo store as unmatched, and the distributor's gate copy
``u_in_dist.u_gate.u_gate_2`` as found only in the final netlist. The
global-route stage had sized that copy to ``ICGx6p67DC``. Two runs of
``signoff run signoff/nlf_top.toml --only rtl``, each on run 19's DEF with
that one cell changed and nothing else, passed all 6 items: one with the copy
as ``ICGx1`` (205 s), one as ``ICGx5`` (198 s). The kit's Liberty gives the
two cells the same function and pins; why the check pairs one and not the
other was not traced.

The global-route stage now sizes a gate copy above an SRAM leaf only within
``ICGx1`` to ``ICGx5``. The copy came out as ``ICGx2_ASAP7_75t_SL``.

Balancing the branch
--------------------

The line-store and left-halo pins share one branch behind the gate copy, so
sizing one pin's leaf moves the others. The post-route stage now sizes the
gate copy and the six buffers of the branch together against its worst pin,
within the slew aim, and places, routes and extracts a second round when a
pin of the branch still misses (``flow/eco.tcl``, sections SHARED BRANCHES
and ROUNDS). Its table in ``build/flow/nlf_top/5_3_eco_clock.txt``::

    branch of u_in_dist.u_gate.u_gate_2: 6 buffers, 5 SRAM pins, worst 5.7 -> 4.7 ps, gate ICGx2_ASAP7_75t_SL
    round 2: flop mean late arrival 369.5 ps SS, 232.9 ps FF
    branch of u_in_dist.u_gate.u_gate_2: 6 buffers, 5 SRAM pins, worst 5.3 -> 5.3 ps, gate ICGx2_ASAP7_75t_SL

The same stage, run on run 19's routed database in a scratch folder, ended
with all five pins within 4.4 ps. On this rebuild the second round found no
better sizes, and two pins still miss the 5 ps rule:

=============================================  ==============  ==============
pin, off the flops' mean                       run 17 SS / FF  run 20 SS / FF
=============================================  ==============  ==============
``u_in_dist.u_halo.u_rf.u_macro/rclk``         -2.9 / +5.3     -1.5 / +4.8
``u_in_dist.u_halo.u_rf.u_macro/wclk``         -2.9 / +5.2     -1.6 / +4.7
``u_in_dist.u_line.g_macro[0]`` ``clk``        -3.7 / +4.3     +4.3 / +5.1
``u_in_dist.u_line.g_macro[1]`` ``clk``        -1.8 / +0.4     +1.8 / +1.2
``u_in_dist.u_line.g_macro[2]`` ``clk``        -2.2 / +0.1     +5.3 / +4.0
=============================================  ==============  ==============

Two probes on the routed database, with cells swapped in a scratch session
and nothing written back, showed the limits:

- In 1.1 the same branch had one more buffer level, and all five pins lay
  within 2.6 ps (probe on the 1.1 top's final database and parasitics). In
  1.2 the top's flops arrive 12 ps earlier at SS (369.5 against 381.8 ps), so
  the global-route stage moved the leaves up a level. The halo store's leaves
  now stand 78 um of wire from the branch's buffer, and wire takes the same
  time at both corners while cells take 1.7 to 2 times longer at SS.
- Hanging the halo store's leaves one level higher still, on the gate copy's
  own net, loaded the x2 gate copy and put the line-store pins 25 to 36 ps
  late on placement estimates; no size of the branch's cells brought the
  worst pin under 11 ps.

The miss stays listed in ``tb/pending`` (``sram_clock_balance``).

Results
-------

Layout figures from ``build/flow/nlf_top/6_final_record.txt``, shares from
``make check-hold-slvt``, flat figures from ``make analysis``
(``doc/clock_arrival.rst``, ``build/analysis/flat_6_final``).

==============================================  ======================  ======================
figure                                          run 17                  run 20
==============================================  ======================  ======================
top cells routed                                55,355                  54,850
top setup WNS at SS / hold WNS at FF            +68.1 / +8.3 ps         +63.6 / +8.4 ps
flat setup WNS at SS / hold WNS at FF           +10.5 / +8.5 ps         +10.5 / +8.4 ps
top SRAM pins from the mean, SS / FF            within 3.9 / 5.3 ps     within 5.3 / 5.1 ps
insertion at SS / FF                            391.0 / 257.7 ps        390.0 / 257.1 ps
skew across both levels, SS / FF                50.7 / 43.3 ps          49.8 / 42.7 ps
hold buffers, top                               3.37%                   2.83%
SLVT cells, top                                 7.87%                   7.89%
enable slack at the weight macros' gates, SS    +382.5 ps               +421.9 ps
router violations after the post-route stage    0                       0
==============================================  ======================  ======================

Sign-off without a record
-------------------------

The ``signoff run signoff/nlf_top.toml -j 8`` on this layout passed 29 checks,
``rtl`` among them, and failed ``record`` alone, because without ``--record``
it compares with the rows of release 1.0 in ``runs/signoff.csv``::

    PASS  rtl          6 of 6 items passed, 1648 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 16324, recorded as 16318 (within 0.02)
            fail power_mw: 188.29, recorded as 337.18 (within 6.74)
    SIGNOFF FAIL nlf_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Run 21 repeats it with ``--record`` on the same inputs.

Root delay
----------

The top's clock arrives earlier than 1.1's (insertion 390.0 against 408.6 ps
at SS; sign-off's clock arrival figure 343.5 against 355.2 ps at SS and 218.5
against 224.1 ps at FF, runs 21 and 16), against the plan's request that both
stay. A probe on this layout, in a scratch session with its extracted
parasitics, put one cell between ``clk`` and the tree's root and read the
flops' mean and latest arrival; nothing was written back:

===========================  ====================  ====================
cell ahead of the tree       flop mean SS / FF     insertion SS / FF
===========================  ====================  ====================
none (as routed)             369.5 / 232.9 ps      390.0 / 257.1 ps
``BUFx4_ASAP7_75t_SL``       389.5 / 244.6 ps      410.1 / 268.8 ps
``BUFx6f_ASAP7_75t_R``       400.0 / 245.4 ps      420.5 / 269.6 ps
``BUFx12f_ASAP7_75t_R``      404.0 / 248.1 ps      424.5 / 272.3 ps
===========================  ====================  ====================

The arrival to restore is 11.7 ps at SS and 5.6 ps at FF, a ratio of 2.1,
which lies between the SLVT buffer's 1.7 and the RVT buffers' 2.3 to 2.4. A
root cell of about 12 ps at SS would therefore bring the arrival back within
about a picosecond at both corners, and the insertion to about 402 ps at SS
and 263 ps at FF; no single delay can restore both 1.1 figures at both
corners. This was not built: it changes the top's tree, and with it every
later stage and the sign-off.

Commit ``47b21b2`` rewrote one walk in ``flow/eco.tcl`` (which buffers of a
branch lead to an SRAM); run again from the post-route stage, both levels'
post-route databases and the top's GDS came out byte for byte as in this run.

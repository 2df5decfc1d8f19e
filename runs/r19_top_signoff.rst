Run 19: top sign-off of release 1.2, not finished
=================================================

``signoff run signoff/nlf_top.toml -j 8 --record`` on the routed top of run 17,
after run 18 had signed off the engine. The run passed 24 checks, failed
``rtl`` and was stopped before ``drc``, ``mutants``, ``levels``, ``goals`` and
``record``, when the session ended. From its log::

    PASS  slack        42 of 42 items passed, 1528 s
    PASS  equiv        6 of 6 items passed, 1593 s
    PASS  clocks       16 of 16 items passed, 2336 s
    PASS  power        4 of 4 items passed, 3001 s
    PASS  ir           2 of 2 items passed, 3794 s
    FAIL  rtl          4 of 6 items passed, 3871 s
            error registers: 11 of 12182 registers' next states are undecided, with differences elsewhere: u_ring_node.ring_out_data[10], ...
            fail macros: 5 of 3957 macro inputs differ from the RTL: u_in_dist.u_line.g_macro[2].u_sram.u_macro/clk, ... u_in_dist.u_halo.u_rf.u_macro/wclk

Diagnosis so far
----------------

The five macro inputs are exactly the clock pins whose leaves the global-route
stage moved one level up, behind the same copy of the distributor's clock
gate, while it sized that gate copy (run 17). The equivalence checker proves
the routed top equal to the RTL (CI run on ``60b2d74``, ``make eq-top``), so
the clocks reach the same gate. The check's own list of points gives the five
pins as ``unmatched macros``. What keeps it from pairing them, and whether the
ring node's undecided registers follow from it, was not traced.

Not checked
-----------

- The top's power on the workload against the 210 mW goal: the power check
  passed, but the run stopped before ``goals`` wrote the figure.
- DRC, mutants and the record of the top for 1.2. The mutants of the top's
  RTL were run by CI's function checks on ``60b2d74``: 96.7% over all modules
  and 90.0% in control logic.

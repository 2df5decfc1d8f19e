Run 24: the release bars on the 1.2 top
=======================================

``signoff run signoff/nlf_top.toml -j 8 --release --out
build/signoff/nlf_top_release_r24`` on the routed top of run 22, the layout
that run 23 signed off, with ``tb/pending`` holding the row
``sram_clock_balance``. That row is a rule of the flow's own (each SRAM clock
pin within 5 ps of the flops' mean), which sign-off does not judge. Verdict::

    SIGNOFF PASS nlf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the report::

    PASS  mutants      2 of 2 items passed, 3349 s
    PASS  drc          3 of 3 items passed, 3895 s
    PASS  record       20 of 20 items passed, 0 s

``record`` compared the run's figures with run 23's rows in
``runs/signoff.csv`` and found all 20 within their tolerances. The report marks
the run as a release run, with no check left out. At a release the mutant
scores count by the design's own bench alone: 90.0% of all mutants and 85.0%
of the control mutants, against 85% and 70%. The design bench's RTL
simulation took 31.1 s against 40 s. The clock arrival, power, setup and hold
figures are run 23's: 355.3 ps at SS, 188.29 mW, +68.1 ps and +8.3 ps.

The release bars were not run at the engine.

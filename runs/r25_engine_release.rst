Run 25: the release bars on the 1.2 engine
==========================================

``signoff run signoff/nlf_engine.toml -j 8 --release --out
build/signoff/nlf_engine_release_r25`` at commit ``304606c``, on the routed
engine of run 17, the layout that run 18 signed off, with ``tb/pending``
holding the row ``sram_clock_balance`` (a rule of the flow's own at the top,
which sign-off does not judge). Verdict::

    SIGNOFF PASS nlf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the report::

    PASS  bench        11 of 11 items passed, 452 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 2278 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

``record`` compared the run's figures with run 18's rows in
``runs/signoff.csv`` and found all 17 equal: power 36.726 mW (goal 42), setup
+14.3 ps, hold +9.5 ps, 32,992 cells synthesized, die 21,424 um2. At a
release the mutant scores count by the design bench alone: 90% of all
mutants (27 of 30) and 75% of the control mutants (15 of 20), against 85% and
70%. The survivors by that bench are mutants 1 (the test enable of one input
macro's gate inverted), 9 (residual macro 0 also enabled on writes to buffer
1) and 20 (``hold_count[5]`` stuck at 1) among all, and the five control
mutants of run 18.

The design bench's eleven runs took 44 s, over the 40 s that the
specification allows the bench, with this run's other checks, a mutant run of
4 threads and a flow of 8 threads beside it on 15 cores. Sign-off notes the
time and does not fail on it; the top's release run 24 gave 31.1 s with less
beside it. No run on a quiet machine was made.

Run 26: the same, with the check of the residual reads
------------------------------------------------------

Commit ``4b9b3c0`` added ``tb/nlf_residual_read_checks.sv`` to the engine's
second bench (Izoard-NLF verification, section Check of the residual reads).
The layout and every other input are those of run 25.
``signoff run signoff/nlf_engine.toml -j 8 --release --out
build/signoff/nlf_engine_release_r26`` at that commit, with a flow of 8 threads
beside it. Verdict::

    SIGNOFF PASS nlf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` again found all 17 figures equal to run 18's; the mutant scores and
survivors are run 25's, and the design bench's runs took 37.0 s. A release
run does not run the second bench: neither run's logs hold the lines that the
checks of the gated SRAMs and of the residual reads print, and mutant 9
survives in both, since at a release only the design bench counts. The new
check therefore shows in the runs without ``--release``: sign-off's mutant run
on the engine catches mutant 9 with it (Izoard-NLF verification, section Check
of the residual reads).

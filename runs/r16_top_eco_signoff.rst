Run 16: sign-off of the 1.1 top
===============================

Run 16 is ``signoff run signoff/nlf_top_eco.toml --record`` on the ECO database
of run 14, with the engine's sign-off of run 12 in ``build/signoff/nlf_engine``.
It gave SIGNOFF PASS with 30 checks, and wrote its 18 figures to
``runs/signoff.csv`` under ``nlf_top_eco``. ``antenna`` (no rules in the kit),
``rebuilt`` and ``faults`` (none listed) had nothing to judge, and ``record``
was written rather than compared.

The configuration includes the locked limits of ``nlf_top`` and the bump
sources, takes the patched RTL as its design and the synthesis of it as
``files.synth``, and starts ``[frozen]`` from the routed 1.0 top. Before it,
two runs of ``--only logic,timing,layout`` on earlier builds found the faults
that run 14's record describes.

Lines of the report::

    PASS  frozen       7 of 7 items passed, 394 s
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 1991 s
            pass registers: 12280 of 12280 registers' next states proved equal to the synthesised netlist
    PASS  mutants      2 of 2 items passed, 3804 s
            note: survivor 93 (control): .../nlf_weight_seq.sv:51: seq_rst_n inverted in 'queue_off[1] <= 1'b0'
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS nlf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ===============  ===============
figure                         ``nlf_top``      ``nlf_top_eco``
                               (run 13)         (run 16)
=============================  ===============  ===============
setup slack, func SS           +78.7 ps         +56.2 ps
hold slack, FF                 +8.8 ps          +8.8 ps
clock skew, top's registers    36.8 ps          36.8 ps
static drop                    1.54%            1.54%
power on the workload          337.2 mW         337.2 mW
cell area                      8,712 um2        8,727 um2
mutants, all and control       96.7%, 95.0%     96.7%, 90.0%
coverage, lines                99.4%            99.3%
cells added                    --               124
cells removed, moved, resized  --               0, 0, 0
nets routed again              --               313
=============================  ===============  ===============

The mutant percentages are those of both benches. By the design's own bench
alone, which binds at a release, run 16 catches 93.3% and 90.0%. Two mutants
survive: bit 0 of the QP plane's sum row, the equivalent mutant of 1.0, and
the inverted reset of ``queue_off[1]``, since slot 1 of the ready queue is
never filled under the schedule. Sign-off counts 313 nets routed again, where
the ECO stage lists 229 nets whose wires it removed: the router also moves
wires of neighbouring nets while it routes the new ones.

Not checked here: the scan chains (run 15 shifts every chain of the ECO
netlist) and flat timing across both levels (run 15).

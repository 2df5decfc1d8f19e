# Izoard-NLF

Izoard-NLF is the neural in-loop luma filter of one encode engine of a cloud
transcoder. It takes reconstructed and source luma for each 64 x 64 block from
the west, runs a four-layer INT8 network over the block in four hardened tile
engines, chooses one of nine filter candidates by rate and distortion, and sends
the filtered block east. It is built on ASAP7 at 1.35 GHz, with 48 SRAMs, as a
top (`nlf_top`) and four copies of one engine (`nlf_engine`).

![Placed top](doc/layout_top.png)

The design is **not signed off**. The engine, `nlf_engine`, passes its whole
sign-off run (SIGNOFF PASS, run 7). The top passes 28 of its checks, DRC, LVS,
slack at every corner and mode, crossings, equivalence and its check of the
engine level among them, and fails only the static IR drop: 13.4% against
2.5% (run 8). That miss and the skew at the SRAM clock pins, which a project
check measures, stand in `signoff/pending`.

RTL freeze: the RTL in `rtl/` is frozen as of commit `a8b0225`. From here on an
RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures are from the build named in the last column (`runs/` has each record);
every figure through an SRAM rests on its typical-only view and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 740.7 ps | engine +15.9 ps (r07), top +15.1 ps (r08), flat +12.4 ps | r07, r08 |
| hold at SS and FF | 0 | engine +5.8 ps (r07), top +6.2 ps (r08), flat +5.8 ps at FF | r07, r08 |
| block period x MAC columns | 704,000 | 387,560 (48,445 x 8) | bench `workload` |
| latency x MAC columns | 2,112,000 | 1,083,368 (135,421 x 8) | bench `workload` |
| weight read to MAC operand | 5 cycles | 4 in every engine copy | `make check-weight-path` |
| engine utilization | 62% | 62.6% routed | r06 |
| outline | about 1.6:1 | 527.15 x 329.40 um, 1.60:1; engine 205.04 x 104.49 um | r03 |
| channels | 12 um | 12 um | `make check` |
| clock insertion | 650 ps | 426.5 ps at SS, 281.9 ps at FF, at every flop and SRAM pin of both levels | `make analysis` |
| skew in an engine | 60 ps | 34.1 ps at the registers (r07); 75.1 ps with the SRAM clock pins, open | `make analysis` |
| skew over both levels | 120 ps | 129.2 ps at SS with every SRAM pin, open | `make analysis` |
| hold buffers | 7% of cell area | engine 4.5%, top 5.1% | `make check-hold-slvt` |
| SLVT cells | 32% | engine 13.8%, top 8.3% | `make check-hold-slvt` |
| IR drop, engine | 0.5% | 0.36% | r07 |
| IR drop, top | 2.5% | 13.4% VDD, 11.2% VSS, open | r08 |
| engine cells | 124,000 (locked) | 33,306 synthesized, 38,597 routed | r01, r06 |
| top cells | 60,000 (locked) | 39,513 synthesized, 56,314 routed | r01, r06 |
| coverage | 90% lines and branches | 99.4% and 97.7% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | passed at both levels | sign-off `mutants` |
| power on the workload | about 0.3 W planned | 337.2 mW in all, 71.1 mW an engine | r07, r08 |
| equivalence | | routed engine and routed top equal to their RTL | `make eq-engine eq-top` |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, schedule, distributor, crossings, verification, checks, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | testbench, macro models, generated cases, scan test |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree and view scripts |
| `scripts/` | own checks for targets that sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | which tool runs each step, their versions and command lines |

## Building and testing

The flow needs the kit's flow scripts in `$FLOW_HOME`, the tools listed in
`tools/README.rst`, and the machine's `signoff` command, which is the project's
sign-off.

    make route-engine gds-engine views-engine  # the engine to GDS and its views
    make route-top gds-top                     # the top to GDS
    make check own-checks                      # floorplan, scan and own targets
    .ci/run                                    # the test command

The test command runs the model's self-test, sign-off's lock, design, bench and
mutants checks at both levels, the flow at full size through detailed routing,
sign-off's early checks on each placed level, a gate on each routed level
(slack, router violations, unrouted nets, floating supply pins, illegal macros),
equivalence of each level's last netlist with its RTL, the floorplan check and
the project's own checks. A project check named in `signoff/pending` stays open
there instead of failing.

# Izoard-NLF

Izoard-NLF is the neural in-loop luma filter of one encode engine of a cloud
transcoder. It takes reconstructed and source luma for each 64 x 64 block from
the west, runs a four-layer INT8 network over the block in four hardened tile
engines, chooses one of nine filter candidates by rate and distortion, and sends
the filtered block east. It is built on ASAP7 at 1.35 GHz, with 48 SRAMs, as a
top (`nlf_top`) and four copies of one engine (`nlf_engine`).

Release 1.2 is current. It clocks each engine SRAM and each weight macro only
in the cycles of its chip enable, through a clock gate of its own, with the
function, pins and outline of release 1.1 (`doc/power.rst`, `doc/release.rst`).
Release 1.1 added a per-block filter-off (west bit 95 `off`, enabled by
`off_enable` in the ring register CONTROL), and is now part of the sources.

![Routed top](doc/layout_top.png)

![Routed engine](doc/layout_engine.png)

## Status

| release | level | sign-off | run | layout |
|---|---|---|---|---|
| 1.2 | `nlf_engine` | SIGNOFF PASS, 28 checks; with `--release`, 29 checks | runs 18, 25 and 26 | run 17, flow at `202cf08` |
| 1.2 | `nlf_top` | SIGNOFF PASS, 29 checks; with `--release`, 30 checks | runs 23 and 24 | run 22, flow at `4a95c9b` |
| 1.2 | both, `make signoff` on a clean clone of `4b9b3c0` | SIGNOFF PASS at both, 28 and 29 checks; every recorded figure equal | run 27 | rebuilt byte for byte |
| 1.2 | both, at `44474f9` | SIGNOFF PASS at both, 29 and 30 checks with the lock; every recorded figure equal | run 29 | run 28, byte for byte as runs 17 and 22 |
| 1.1 | `nlf_top_eco` | SIGNOFF PASS, 30 checks | run 16 on run 14's layout | ECO of run 11's top |
| 1.0 and 1.1 | `nlf_engine` | SIGNOFF PASS, 28 checks | run 12 on run 9's layout | flow at `e5550d1` |
| 1.0 | `nlf_top` | SIGNOFF PASS, 29 checks | run 13 on run 11's layout | flow at `e5550d1` |

The sign-off command of this machine (`signoff`) is the project's sign-off, and
only its SIGNOFF PASS counts. The open list is `tb/pending`, and it holds one
row (`sram_clock_balance`, below). Release 1.2 is commit `4b9b3c0`, release
1.1 is commit `3c24ea3` and release 1.0 is commit `2c4f38c`; how each is
rebuilt is in `doc/release.rst`.

RTL freeze: the RTL in `rtl/` was frozen at commit `a8b0225`. One change
followed, from the design review of the routed design (finding T1 in
`doc/design_review.rst`): the schedule token lost its six spare bits at commit
`0a53bfe`. Release 1.1 added the filter-off and release 1.2 the SRAM clock
gates (`doc/design_review.rst`, sections on each release).

## Figures

Each figure names the run that made it; `runs/index.rst` lists the runs and
their records. Every figure through an SRAM rests on its typical-only view
and is an estimate.

### Release 1.2

Layouts of run 17 (engine, flow at `202cf08`) and run 22 (top, flow at
`4a95c9b`), 8 threads; sign-off runs 18 (engine) and 23 (top), and run 27,
which rebuilt both layouts byte for byte from a clean clone of `4b9b3c0` with
`make signoff` and gave every figure below again. Run 28 built both again
with the flow of commit `2cd56f9`, which counts hold buffers by one pattern,
and got the same files.

| target | limit | 1.1 | 1.2 | run |
|---|---|---|---|---|
| power on the workload, engine | 42 mW (goal) | 71.2 mW | 36.7 mW | 12, 18 |
| power on the workload, top with its engines | 210 mW (goal) | 337.2 mW | 188.3 mW | 16, 23 |
| core clock, setup at SS | 740.7 ps | engine +12.2 ps, top +56.2 ps (sign-off) | engine +14.3 ps, top +68.1 ps (sign-off), flat +10.5 ps | 12, 16, 18, 23, 22 |
| hold at FF | 0 | engine +9.2 ps, top +8.8 ps (sign-off) | engine +9.5 ps, top +8.3 ps (sign-off), flat +8.4 ps | 12, 16, 18, 23, 22 |
| SRAM clock pins from their level's flop mean | 5 ps (the flow's rule) | within 5 ps | engine within 2.9 ps; top 5.3 ps at SS and 5.1 ps at FF on two line-store pins (open), all others within 4.8 ps | 17, 22 |
| clock insertion at SS and FF | 650 ps | 408.6 and 260.5 ps | 402.5 and 264.4 ps | 22, `make analysis` |
| the top's clock arrival by sign-off (`clock_arrival_clk_func_SS_ns` and `_FF_ns`) | that of 1.1 (plan) | 355.2 and 224.1 ps | 355.3 and 225.5 ps | 16, 23 |
| skew in an engine, SRAMs included, at SS | 60 ps (plan 40) | 19.9 ps | 23.2 ps | 22 |
| skew over both levels at SS | 120 ps (plan 90) | 55.9 ps | 49.8 ps | 22 |
| hold buffers, engine and top | 7% of cell area (plan 5%) | 3.5% and 3.08% | 3.41% and 2.83%, the buffers of every hold repair counted (`hold<N>` and `hold_eco_<N>`) | 17, 22, 28 |
| SLVT cells, engine and top | 32% | 12.2% and 7.46% | 14.82% and 7.89% | 17, 22 |
| IR drop, engine and top | 0.5% and 2.5% | 0.33% and 1.54% | 0.33% and 0.90% | 18, 23 |
| block period and latency x columns | 704,000 and 2,112,000 | 387,560 and 1,083,368 | the same | bench `workload` |
| mutants, all and control | 85%, 70% | engine 96.7%, 75%; top 96.7%, 90.0% | engine 100%, 75.0% (96.7% in run 18, before the residual read check); top 96.7%, 90.0%; by the design bench alone engine 90.0%, 75.0% and top 90.0%, 85.0% | 27, 23, 26, 24 |
| design bench time (sum of the runs) | 40 s (sign-off's note) | top 27.6 s at `-j 1`, 33.3 s at `-j 8` | top 31.6 s at `-j 1`, 37.1 s at `-j 8`; 48.7 s in `make signoff` with its other checks beside it | 27 |
| pins and outline | those of 1.1 | | equal (`doc/pins_*.rst` unchanged) | 17, 22 |
| engine views against flat timing | 10 ps | within 3.6 ps setup, 1.3 ps hold (1.0) | within 1.6 ps setup, 0.5 ps hold | 17, 22, `make handoff` |
| equivalence | | | routed engine and top equal to their RTL (sign-off `rtl` and `equiv` at both levels; the equivalence checker on run 22's top, `make eq-top`) | 18, 23, 22 |

### Release 1.0

Layouts of runs 9 and 11, flow at commit `e5550d1`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 740.7 ps | engine +12.2 ps (sign-off), top +78.7 ps (sign-off), flat +9.9 ps | 12, 13, 11 |
| hold at SS and FF | 0 | engine +9.2 ps (sign-off), top +8.8 ps (sign-off), flat +9.0 ps at FF | 12, 13, 11 |
| block period x MAC columns | 704,000 | 387,560 (48,445 x 8); 370,908 (92,727 x 4) at four columns | bench `workload`, CI `columns4` |
| latency x MAC columns | 2,112,000 | 1,083,368 (135,421 x 8) | bench `workload` |
| weight read to MAC operand | 5 cycles | 4 in every engine copy | `make check-weight-path`, 11 |
| clock insertion | 650 ps | 408.6 ps at SS, 260.4 ps at FF; `ring_clk` 255.5 ps | 11, `make analysis` |
| skew in an engine, SRAMs included | 60 ps (plan 40) | 19.9 ps at SS, 12.7 ps at FF | 11, `make analysis` |
| skew over both levels | 120 ps (plan 90) | 55.9 ps at SS, 38.4 ps at FF | 11, `make analysis` |
| hold buffers | 7% of cell area (plan 5%) | engine 3.5%, top 3.0% | 9, 11 |
| SLVT cells | 32% | engine 12.2%, top 7.5% | 9, 11 |
| IR drop, engine share | 0.5% | 0.31% VDD, 0.33% VSS, fed where the top's straps land | 12 |
| IR drop, top share | 2.5% (plan 2.0%) | 1.51% VDD, 1.54% VSS; with the engine's, 1.82% and 1.88% of 3% | 13 |
| engine utilization | 62% | 62.4% routed | 9 |
| engine cells | 124,000 (locked) | 33,621 synthesized, 38,238 routed | 9, 12 |
| top cells | 60,000 (locked) | 39,388 synthesized, 55,098 routed | 11, 13 |
| outline | 173,650 um2 (goal) | 527.15 x 329.40 um, 1.60:1; engine 205.04 x 104.49 um | 11, 9 |
| power on the workload | about 0.3 W planned | 337.2 mW in all, 71.2 mW an engine | 12, 13 |
| coverage | 90% lines and branches | top 99.4% and 98.0%, engine 100% and 96.4% | 12, 13 |
| mutants | 85% of all, 70% in control | top 96.7% and 95%, engine 96.7% and 70.0% by the design bench (75% with the second bench) | 12, 13 |
| engine views against flat timing | 10 ps | 3.6 ps setup at SS, 1.3 ps hold at FF | 11, `make model-check` |
| equivalence | | routed engine and routed top equal to their RTL | 12, 13, `make eq` |

### Release 1.1

The 1.1 top is measured on the ECO database of run 14, made by the ECO stage
at commit `c393d29` and rebuilt to the same files from a clean clone of
`752d419`. The 1.0 engine's figures stand for both releases.

| target | limit | 1.0 top | 1.1 top | run |
|---|---|---|---|---|
| core clock, setup at SS | 740.7 ps | +78.7 ps (sign-off), flat +9.9 ps | +56.2 ps (sign-off), flat +9.9 ps | 13, 16, 15 |
| hold at FF | 0 | +8.8 ps (sign-off), flat +9.0 ps | +8.8 ps (sign-off), flat +9.0 ps | 13, 16, 15 |
| block period and latency x columns | 704,000 and 2,112,000 | 387,560 and 1,083,368 | the same | bench `workload` |
| clock insertion at SS and FF | 650 ps | 408.6 and 260.4 ps | 408.6 and 260.5 ps | 15 |
| skew in an engine, across levels, at SS | 60 ps, 120 ps | 19.9 ps, 55.9 ps | 19.9 ps, 55.9 ps | 15 |
| hold buffers | 7% of cell area | 3.06% | 3.08% | 15 |
| SLVT cells | 32% | 7.48% | 7.46% | 15 |
| IR drop, top share | 2.5% | 1.54% | 1.54% | 13, 16 |
| longest scan chain | 2,000 flops | 1,638 | 1,643 | 15 |
| cells added by the ECO | 160 (goal) | | 124: 12 flops, 75 gates, 1 port buffer, 36 repair buffers | 14, 16 |
| start cells moved, removed or resized | 0 (goal) | | 0 | 16 |
| nets routed again | 400 (goal) | | 313 | 16 |
| mutants, all and control | 85%, 70% | 96.7%, 95% | 96.7%, 90.0% | 13, 16 |
| equivalence | | routed top equal to the RTL | ECO netlist equal to the patched RTL | 16 |

### Cell count

The specification estimated 62,000 cells an engine and 30,000 at the top,
about 280,000 in all. In release 1.2 synthesis gives 32,992 cells an engine
and 39,411 at the top, and the routed levels hold 37,648 cells (run 17) and
54,857 cells (run 22). The engine comes out at about half the estimate at the same
eight MAC columns (run 1 gives the breakdown). More columns would bring it
closer, but MAC_COLUMNS = 8 is the nearest width to the estimate that the
memory plan allows: two 64 x 256 weight macros give 512 bits a cycle, which is
8 columns x 8 inputs x 8 bits, so 10 columns would need 640. The only other
width that the plan supports is 4, which would move further from the estimate
and which the bench runs in CI.

## Open items

- Release 1.2: two of the top's SRAM clock pins miss the flow's 5 ps rule,
  line-store macro 2 with 5.3 ps at SS and macro 0 with 5.1 ps at FF
  (`tb/pending`, key `sram_clock_balance`; runs 20 and 22). The line-store
  and left-halo pins share one branch behind a copy of the distributor's
  clock gate, whose leaves sit a buffer level higher than in 1.1 because the
  1.2 tree is shallower. Five attempts in runs 17 and 20 brought the branch
  from 14 ps to 5.3 ps. Scratch trials in run 22 that gave each pin a gate
  copy of its own removed the branch but left a weight macro's pin 9.6 ps
  late, and were not kept (`runs/r22_top_rebuild.rst`). Sign-off's own clock
  checks pass, and `signoff run --release` passed at both levels with the
  row listed (runs 24 and 26, SIGNOFF PASS, 30 and 29 checks).
- Release 1.2: a delay buffer ahead of the top's tree brings sign-off's clock
  arrival figure back to 1.1's, 355.3 against 355.2 ps at SS and 225.5
  against 224.1 ps at FF (runs 23 and 16), so the port budgets, which count
  from it, stand where 1.1 had them. The insertion, the latest sink, is not
  1.1's: 402.5 against 408.6 ps at SS and 264.4 against 260.5 ps at FF (runs
  22 and 15). The plan asked for both to stay.
- Release 1.2: sign-off's comparison with the RTL did not match a clock-gate
  copy sized to `ICGx6p67DC` (run 19) and matched it as `ICGx1` or `ICGx5`.
  The flow keeps gate copies to the plain cells. Why the check tells the two
  apart was not traced.
- Release 1.2: the checks of the gated SRAMs and of the residual reads run
  in the second bench, since sign-off keeps the design bench to the ports, so
  a release run does not run them. The residual read check catches engine
  mutant 9 (residual macro 0 also enabled on writes to buffer 1), which the
  design bench alone misses; an enable widened in the input, line or weight
  macros is seen by neither check. The enables were compared with release
  1.1 access by access once, outside the project (Izoard-NLF verification,
  section Release 1.2).
- Surviving mutants (Izoard-NLF verification, section Mutants that survive).
  The lost reset of an engine's `ctl_valid` or `results_valid` cannot show at
  any port under a legal reset, which flushes the pipeline. The bias beat's
  `part` stuck at 0 is caught by the four-column CI run only, since sign-off
  builds its mutants at eight columns. Bit 0 of the QP plane's sum row and the
  inverted reset of `queue_off[1]` are equivalent mutants, proved by
  `scripts/qp_plane_proof.py` and `scripts/queue_off_proof.py`.
- The quiet-core checks of the clock-gate and SRAM enables run in a second
  bench on the RTL only, so they do not count at a release.
- Sign-off's DRC samples the die on each run.
- Equivalence of the routed top rests on the clock-gate copies powering up
  alike, which is not proved before the first reset (`doc/checks.rst`).
- The engine's timing views are written from the functional constraints only,
  so shift timing through the engines is judged flat. Each level's three SPEF
  files are one extraction, because the kit's extraction rules hold one
  corner.
- The engine has no bench of its own; its sign-off runs the top bench
  through `u_engine0` to `u_engine3`.
- Release 1.1: the bench's window cases run in zero-delay simulation, so a
  block at c2 always sees the new value, and sets or ring resets at c1 and c2
  are not run (Izoard-NLF verification, section Release 1.1).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, schedule, distributor, crossings, verification, checks, timing, clock, hold, hand-off, integration, release, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | testbench, macro models, generated cases, scan test |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | own checks and tables for targets that sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits, generated feed points, open items |
| `runs/` | run table and a record of each run that decided something |
| `tools/` | which tool runs each step, their versions and command lines |

## Building and testing

The flow needs the kit's flow scripts in `$FLOW_HOME`, the tools listed in
`tools/README.rst`, and the machine's `signoff` command, which is the project's
sign-off.

    make route-engine gds-engine views-engine  # the engine to GDS and its views
    make route-top gds-top                     # the top to GDS
    make signoff                               # both levels, sign-off at each level, own checks
    make handoff                               # the views the chip takes (doc/handoff.rst)
    make analysis                              # flat timing and the clock arrival table
    make power-tables                          # power by group (doc/power.rst)
    .ci/run                                    # the test command

Synthesis and layout run at a pinned 8 threads (`FLOW_THREADS`), since they
repeat exactly only at a fixed count. Releases 1.0 and 1.1 are rebuilt from
their commits (`doc/release.rst`).

The flow's stages are synthesis, floorplan, placement, clock tree, global
route, detailed route, a post-route ECO (SRAM clock cells and hold on
extracted wires) and the final extraction. Each stage saves its database and
reruns only when the content of its inputs changes.

The test command runs the model's self-test and cases, the proofs of the two
equivalent mutants, sign-off's lock, design, bench, mutants and coverage
checks at both levels, the whole design at four MAC columns, the flow at full
size through detailed routing, sign-off's early checks on each placed level, a
gate on each routed level (slack, router violations, unrouted nets, floating
supply pins, illegal macros), equivalence of each level's last netlist with
its RTL, the floorplan check and the project's own checks. A row of
`tb/pending` opens only the miss that it names, and only in the check that
reads it (the routed-level gate, the clock arrival check and the post-route
stage); it never opens a whole step.

# Izoard-NLF

Izoard-NLF is the neural in-loop luma filter of one encode engine of a cloud
transcoder. It takes reconstructed and source luma for each 64 x 64 block from
the west, runs a four-layer INT8 network over the block in four hardened tile
engines, chooses one of nine filter candidates by rate and distortion, and sends
the filtered block east. It is built on ASAP7 at 1.35 GHz, with 48 SRAMs, as a
top (`nlf_top`) and four copies of one engine (`nlf_engine`).

Release 1.1 is current. It adds a per-block filter-off (west bit 95 `off`,
enabled by `off_enable` in the ring register CONTROL) as an ECO on the routed
1.0 top, with the engine unchanged (`doc/eco.rst`, `doc/release.rst`).

![Routed top](doc/layout_top.png)

![Routed engine](doc/layout_engine.png)

## Status

| release | level | sign-off | run | layout |
|---|---|---|---|---|
| 1.1 | `nlf_top_eco` | SIGNOFF PASS, 30 checks | run 16 on run 14's layout | ECO of run 11's top |
| 1.0 and 1.1 | `nlf_engine` | SIGNOFF PASS, 28 checks | run 12 on run 9's layout | flow at `e5550d1` |
| 1.0 | `nlf_top` | SIGNOFF PASS, 29 checks | run 13 on run 11's layout | flow at `e5550d1` |

The sign-off command of this machine (`signoff`) is the project's sign-off, and
only its SIGNOFF PASS counts. `signoff/pending` is empty. Release 1.0 is
commit `2c4f38c`; both releases are described in `doc/release.rst`. The
engine's layout and views keep the digests of the 1.0 build
(`make engine-unchanged`), so its sign-off serves both releases.

RTL freeze: the RTL in `rtl/` was frozen at commit `a8b0225`. One change
followed, from the design review of the routed design (finding T1 in
`doc/design_review.rst`): the schedule token lost its six spare bits at commit
`0a53bfe`. Run 9 and run 11 are the first builds of both levels after it.

## Figures

Each figure names the run that made it; `runs/index.rst` lists the runs and
their records. Every layout figure comes from the flow at commit `e5550d1`, and
every figure through an SRAM rests on its typical-only view and is an estimate.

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
`752d419`. The engine's figures above stand for both releases.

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
| equivalence | | routed top equal to the RTL | ECO netlist equal to the patched RTL | 16, `make eco-eq` |

### Cell count

The specification estimated 62,000 cells an engine and 30,000 at the top,
about 280,000 in all. Synthesis gives 33,621 cells an engine and 39,388 at the
top (173,872 in all), and the routed levels hold 38,238 and 55,098 cells
(runs 9 and 11). The engine comes out at about half the estimate at the same
eight MAC columns (run 1 gives the breakdown). More columns would bring it
closer, but MAC_COLUMNS = 8 is the nearest width to the estimate that the
memory plan allows: two 64 x 256 weight macros give 512 bits a cycle, which is
8 columns x 8 inputs x 8 bits, so 10 columns would need 640. The only other
width that the plan supports is 4, which would move further from the estimate
and which the bench runs in CI.

## Open items

- None of the release bars is open: `signoff run --release` gives SIGNOFF PASS at the engine (29 checks), at the 1.0 top (30 checks) and at the 1.1 top `nlf_top_eco` (31 checks), each comparing its record (`doc/release.rst`). The items below stay as limits of the releases.
- Surviving mutants (Izoard-NLF verification, section Mutants that survive).
  The lost reset of an engine's `ctl_valid` or `results_valid` cannot show at
  any port under a legal reset, which flushes the pipeline. The deterministic
  reset from a busy state is the `decisions` run, which resets in mid-block
  with all seven pipeline valids set and checks every port after; no run of
  its own was added, and these mutants survive. The bias beat's `part` stuck at
  0 is caught by the four-column CI run only, since sign-off builds its mutants
  at eight columns. Bit 0 of the QP plane's sum row is an equivalent mutant,
  proved over all 4,194,304 plane inputs by `scripts/qp_plane_proof.py`.
- The quiet-core checks of the clock-gate and SRAM enables run in a second
  bench on the RTL only, so they do not count at a release.
- Sign-off's DRC samples the die: 47 of the engine's 231 windows and 350 of
  the top's 1,749 on each run.
- Equivalence of the routed top rests on the clock-gate copies powering up
  alike, which is not proved before the first reset (`doc/checks.rst`).
- The engine's timing views are written from the functional constraints only,
  so shift timing through the engines is judged flat. Each level's three SPEF
  files are one extraction, because the kit's extraction rules hold one
  corner.
- The engine has no bench of its own; its sign-off runs the top bench
  through `u_engine0` to `u_engine3`.
- Release 1.1: the mutant that inverts the reset of `queue_off[1]` survives,
  since slot 1 of the ready queue is never filled under the schedule. The
  bench's window cases run in zero-delay simulation, so a block at c2 always
  sees the new value, and sets or ring resets at c1 and c2 are not run
  (Izoard-NLF verification, section Release 1.1). The bench of all eleven runs
  takes 22 s on a quiet machine and up to 36 s under load, against 40 s.
- Release 1.1: the top's own worst setup path is now the ECO's copy of the
  ready decode (+44.5 ps in the flow, run 14), where 1.0 had +74.5 ps.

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
    make route-top gds-top                     # the 1.0 top to GDS
    make eco-top                               # the 1.1 top: the ECO on the routed 1.0 top
    make signoff                               # both releases, sign-off at each level, own checks
    make handoff                               # the views the chip takes (doc/handoff.rst)
    make analysis                              # flat timing and the clock arrival table (1.0)
    make eco-checks                            # the same checks on the 1.1 top
    .ci/run                                    # the test command

Release 1.0 is the engine and `nlf_top` as built from `rtl/` by the first two
lines; `git checkout 2c4f38c` gives its tree as released. Release 1.1 adds
`make eco-top`, which applies the patches in `eco/` to a copy of the sources in
`build/eco/src`, synthesizes it and edits the routed 1.0 top
(`doc/eco.rst`). The 1.1 hand-off views go to `build/handoff_1v1`.

The flow's stages are synthesis, floorplan, placement, clock tree, global
route, detailed route, a post-route ECO (SRAM clock buffers and hold on
extracted wires) and the final extraction. Each stage saves its database and
reruns only when the content of its inputs changes.

The test command covers both releases. For 1.0 it runs the model's
self-test, sign-off's lock, design, bench, mutants and coverage checks at both
levels, the whole design at four MAC columns, the flow at full size through
detailed routing, sign-off's early checks on each placed level, a gate on each
routed level (slack, router violations, unrouted nets, floating supply pins,
illegal macros), equivalence of each level's last netlist with its RTL, the
floorplan check and the project's own checks. For 1.1 it runs the patched
model's tests and cases, the four-state run of the patched sources, sign-off's
lock, design, bench and mutants checks on `nlf_top_eco`, the ECO through
detailed routing with the same gate, the engine digests of 1.0 and the
equivalence of the ECO netlist with the patched RTL. A project check named in
`signoff/pending` stays open there instead of failing.

Run 18: engine sign-off of release 1.2
======================================

``signoff run signoff/nlf_engine.toml -j 8 --record`` on the routed engine of
run 17, rebuilt with its 1.1 outline and pins (``make route-engine gds-engine
views-engine``, flow at commit ``202cf08``). Verdict::

    SIGNOFF PASS nlf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two earlier runs on the way did not count:

- The first failed ``design`` alone, because the check of the gated SRAMs then
  stood in the design bench::

      fail bench/inside: 4 places where the bench reaches inside the design: tb/nlf_sram_gate_checks.sv:122 bind fakeram_256x64, ...

  Sign-off keeps the design bench to the ports, so the check moved to the
  second bench (``[[extra_bench]]``) of both levels.
- The second was stopped when the pin tables showed that the rebuilt engine
  had moved its pins and taken a die 0.27 um lower than 1.1's, since its
  floorplan sized the die from the cell area. The pins and die now come from a
  table written from the 1.1 layout (``scripts/frozen_pins.py``), and the
  engine was routed again before this run.

Results
-------

From ``build/signoff/nlf_engine/report.json``; the 1.1 column is run 12's
release run at 1.1, which repeated run 12 on the same inputs.

==========================================  ===================  ===================
figure                                      1.1 (run 12)         run 18
==========================================  ===================  ===================
power on the workload                       71.16 mW             36.73 mW (goal 42)
of which macros (view and fixed power)      52.6 mW              18.43 mW
setup slack at SS, func                     +12.2 ps             +14.3 ps
hold slack at FF                            +9.2 ps              +9.5 ps
static drop, VDD / VSS                      0.31% / 0.33%        0.33% / 0.29% (limit 0.5%)
clock skew, clock slew at TT                16.0 ps, 27.9 ps      19.0 ps, 28.9 ps (limit 60)
cells synthesized / placed                  33,621 / 38,238      32,992 / 37,648
utilization                                 62.4%                62.2%
mutants, all / control                      96.7% / 75.0%        96.7% / 75.0%
mutants by the design bench alone           96.7% / 70.0%        90.0% / 75.0%
coverage, lines / branches                  100% / 96.4%         100% / 96.1%
router violations, DRC violations           0, 0                 0, 0
==========================================  ===================  ===================

The worst setup path runs inside a MAC column (``tree_sum[0]`` to
``result[23]``), as in 1.1. The SRAM clock pins take no clock edge in a cycle
without their chip enable, which is where the 34.4 mW went.

Mutants that survive
--------------------

Five control mutants survive, four of them the lost or inverted resets of
``ctl_valid`` and ``results_valid`` and the bias beat's ``part`` stuck at 0,
as in 1.1. The new one, mutant 9, holds ``wr_buffer_next`` at 0 in residual
macro 0's early write enable, so that macro 0 is also enabled on the writes to
buffer 1. It reads the word at the write address and changes no port, and
the check of the gated SRAMs sees only idle enables. It is listed as a miss in
the verification note (Izoard-NLF verification, section Not covered in 1.2).

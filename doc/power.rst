Izoard-NLF power
================

Izoard-NLF draws 337.2 mW on the workload in release 1.1, against about 0.3 W
in the plan. The four engines take 284.7 mW of it, 71.2 mW each, and more than
half of an engine's power goes into the clock pins of its ten SRAMs. Each pin
takes 1.345 pJ on every clock edge, whether or not its macro is enabled, which
is 3.63 mW a macro at 1.35 GHz. Release 1.2 therefore gives each engine SRAM
and each weight macro a clock that runs only in the cycles of its chip enable.

Every figure in this note that passes through an SRAM rests on the kit's
typical-only SRAM views and is an estimate. That covers the clock-pin energy
above and the fixed power per macro that sign-off adds.

Measurement
-----------

Sign-off's ``power`` check runs the bench's ``workload`` test (four blocks,
275.5 us with ``clk`` at 0.741 ns) on the final netlist of a level, annotates
the activity of every pin and computes power at TT with the extracted
parasitics. The activity comes from a simulation without cell delays, so
glitch power is not counted. Sign-off then adds the plan's fixed power to each
macro instance (1.5 mW a ``fakeram_256x64``, 3 mW a ``fakeram7_64x256``, 2 mW a
``fakeram7_2048x39`` and 1 mW the ``fakeregfile_128x64``), and at the top it
counts each engine at the figure of the engine's own run.

``scripts/power_groups.py`` splits a run's figure into groups. It reads from
the run's folder:

- the report, for the power figure, sign-off's groups and the clock periods,
- the power of every instance, as the power check lists it,
- the activity table of the workload, with each pin's toggle rate and the
  fraction of the run that it was high,
- the instance power of the static-drop scripts, which carry the fixed figure
  of each macro and the run figure of each engine,
- the Liberty files of the power check.

Instances are classified by their Liberty cell (memory, hardened block, clock
gate, register) and, for clock buffers, by name (``clkbuf_`` and the top's
``clock_pad_``). The clock-pin power of an SRAM is the Liberty energy of the
pin times its toggle rate. The enable duty is the fraction of the workload
with the macro's ``ce_in`` high (``ren_in`` and ``wen_in`` for the register
file). The enables are decoded from registers, so in a simulation without
delays they change only at clock edges, and the duty is also the fraction of
cycles. The script fails unless its groups add up to sign-off's clock,
sequential, combinational, macro and total figures within 1 uW, and it fails
on a missing file, section or column and on a line it cannot parse.

``make power-tables`` writes the tables below (``doc/power_engine.rst`` and
``doc/power_top.rst``) from the engine's run 12 and the 1.1 top's run 16. The
engine's files are read from its release run at 1.1, which repeated run 12 on
the same inputs and wrote the same power and activity files. The make include
is ``flow/power.mk``.

Release 1.1 by level
--------------------

==============================  ===  ==========
level                           run  power (mW)
==============================  ===  ==========
``nlf_engine``, each copy       12   71.16
top, own cells and macros       16   52.56
four engines                    16   284.66
``nlf_top``, release 1.1        16   337.22
==============================  ===  ==========

Run 16 signed off the 1.1 top under the name ``nlf_top_eco``. The 1.0 top of
run 13 draws 337.18 mW, so the ECO's cells add 0.04 mW.

Engine
------

.. include:: power_engine.rst

The ten SRAM clock pins draw 36.30 mW and the fixed figures 15.00 mW, together
72% of the engine. All ten clocks run at the full rate of ``clk``, while the
enables are high for little of the workload:

- the input buffers in 0.95 to 1.43% of cycles,
- the line buffers in 11.16 to 15.70%, falling from ``u_line_buffer1`` to
  ``u_line_buffer4``,
- the residual buffers in 0.28%.

Top
---

.. include:: power_top.rst

Of the top's own SRAMs, only the four weight macros run at the full clock
rate. The pair that the workload reads (``gen_weight[2]`` and ``[3]``) is
enabled in 47.65% of cycles and the other pair never. The three line-store
macros and the left-halo store already sit behind the distributor's clock
gate, so their clock pins toggle on 1.22% of the edges of ``clk`` and draw
0.04 mW a pin. Release 1.2 leaves them as they are.

Release 1.2 estimate
--------------------

We estimate release 1.2 from the 1.1 runs with the rules below.

- Each SRAM clock pin that runs at the full rate gets a gate, and then draws
  its 1.1 clock-pin power times its enable duty.
- Each gate drives one buffer sized for the macro pin (finding D1 of the
  release 1.2 review). A gate and its buffer are taken at the mean power of
  the run's own clock gates plus the mean of its clock-tree buffers, 20.9 uW
  in the engine and 9.7 uW at the top. Both means are of cells that toggle at
  the full clock rate, while the new buffer toggles only with its enable, so
  the estimate is on the high side.
- The fixed power per macro stays, since sign-off adds it whatever the clock
  does.
- The rest of each level is taken as unchanged. This leaves out the flop that
  registers each enable and the early enable decode, and it keeps the 1.1 leaf
  buffers in front of the SRAM pins.

The tables above give the estimate by SRAM group ("gated, estimate"). In
short:

==============  =======  ========  ====  ============
level           1.1      1.2       goal  1.2 measured
                (mW)     estimate  (mW)
                         (mW)
==============  =======  ========  ====  ============
``nlf_engine``  71.16    37.21     42    36.73
``nlf_top``     337.22   190.37    210   188.29
==============  =======  ========  ====  ============

The plan expects about 38 mW an engine and about 195 mW in all. The estimate
leaves 4.8 mW of the engine's goal and 19.6 mW of the top's for what it does
not count.

The engine's measured figure is sign-off run 18's and the top's is run 23's
(188.29 mW, as in run 21), both within their goals. ``make power-tables`` with ``POWER_ENGINE_GATED`` and
``POWER_TOP_GATED`` set to those runs (``build/signoff/nlf_engine`` and
``build/signoff/nlf_top``) fills the "gated, measured" column of both
generated tables. It sums the clock-pin power of the same macro instances,
counts the clock gates found under each SRAM wrapper, and takes the level's
total from the 1.2 report. The short table above is completed from them.

Open items
----------

- The SRAM views are typical only and give the clock pin a fixed energy an
  edge. Every figure through an SRAM, and so the estimate of release 1.2, is
  an estimate.
- Glitch power is not counted, because the workload's activity comes from a
  simulation without cell delays.
- The power of the new gates and buffers was estimated from cells of other
  loads. Runs 18 and 21 measured 0.02 mW for an engine's ten gates and 0.03
  mW for the top's four (the "gated, measured" column), on the workload's
  activity from a simulation without cell delays.

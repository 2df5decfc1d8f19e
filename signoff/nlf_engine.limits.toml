kind = "block"
kit = "asap7"
cells = 124000                      # twice the specification's estimate of 62,000 cells at eight MAC columns

[limits]
ir_drop_pct = 0.5                   # the engine's share of the 3% static drop on each rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

# SCAN SHIFT
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[power]
macro_mw.fakeram_256x64 = 1.5

# OUTLINE
# Fixed at RTL freeze: 205.04 x 104.49 um, at the specification's 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 21430

# POWER ON THE WORKLOAD
# Release 1.2: each macro's clock runs only in the cycles of its chip enable.
# Planned at about 38 mW an engine, from 71.2 mW in release 1.1.
[[goal]]
figure = "power_mw"
max = 42

kind = "block"
kit = "asap7"
cells = 60000                       # twice the specification's estimate of 30,000 cells at the top

[limits]
ir_drop_pct = 2.5                   # the top's share of the 3% static drop on each rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

# RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# WEST INPUT
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

# EAST OUTPUT
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 3.0

# NORTH RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 3.0

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

# THROUGHPUT AND LATENCY
# One block per 704,000/C cycles, and the first east beat within three block periods of the first west beat.
[[goal]]
figure = "block_cycles_x_columns"
value = "bench_block_cycles * bench_mac_columns"
max = 704000

[[goal]]
figure = "latency_cycles_x_columns"
value = "bench_latency_cycles * bench_mac_columns"
max = 2112000

# OUTLINE
# Fixed at RTL freeze: 527.15 x 329.40 um (1.60:1, long axis west to east), with
# each engine at the specification's 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 173650

# POWER ON THE WORKLOAD
# Release 1.2: each SRAM's clock runs only in the cycles of its chip enable.
# Planned at about 195 mW with the four engines, from 337.2 mW in release 1.1.
[[goal]]
figure = "power_mw"
max = 210

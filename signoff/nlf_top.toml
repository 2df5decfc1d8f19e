include = ["signoff/nlf_top.limits.toml", "signoff/nlf_top.bumps.toml"]
design = "designs/nlf_top.json"

[files]
synth = "build/flow/nlf_top/synth.v"
def = "build/flow/nlf_top/6_final.def"
gds = "build/flow/nlf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlf_top.shift.sdc"]

# POWER-ONLY ENABLES
# A second bench binds the quiet-core checks to the clock gates and SRAMs, and
# the check that each gated SRAM is clocked exactly in the cycles of its chip
# enable. The design bench may not reach inside the design, so these run here,
# on the RTL only, for coverage and mutants.
[[extra_bench]]
top = "nlf_tb"
files = ["tb/nlf_tb.sv", "tb/nlf_power_checks.sv", "tb/nlf_sram_gate_checks.sv"]
plusargs = ["+test=reset_min", "+test=workload"]
timescale = "1ns/1ps"

[[macro]]
name = "nlf_engine"
lef = "build/flow/nlf_engine/nlf_engine.lef"
gds = "build/flow/nlf_engine/6_final.gds"
lib = { slow = "build/flow/nlf_engine/nlf_engine_SS.lib", typical = "build/flow/nlf_engine/nlf_engine_TT.lib", fast = "build/flow/nlf_engine/nlf_engine_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# CLOCK AND RESET PORTS
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

# SCAN PORTS
# In func the scan ports have no budget, only a bound. In shift they take 60%
# of the 10 ns shift period, as the engine's do.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# WEST, EAST AND RING IN SHIFT
# The neighbours keep the functional budgets while the chains shift.
[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.300]
load_ff = 3.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 3.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset asserts asynchronously and releases through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "the ring reset asserts asynchronously and releases through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_param_store.core_in_reset"]
reason = "the core's reset state reaches the ring node through a two-stage synchronizer and clears its open transfer, commit and lock"

[[crossing]]
scheme = "synchroniser"
from = ["u_param_store.commit_ack", "u_param_store.copy_busy", "u_param_store.cur_pair", "u_param_store.pair_busy", "u_param_store.params_valid", "u_param_store.xfer_ack", "u_ring_node.commit_req", "u_ring_node.xfer_req"]
reason = "four-phase requests and acknowledges of weight words and commits, and the core's status levels, each a flop into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.off_enable"]
reason = "CONTROL.off_enable is a level, a flop into a two-stage synchronizer, and a block's tag samples it at the capture"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_data", "u_ring_node.xfer_addr"]
reason = "the hold register is loaded when the request rises and stays stable until the acknowledge returns; the core captures it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.table_lambda", "u_ring_node.table_rates", "u_ring_node.commit_swap"]
reason = "the tables are write-locked from a taken commit until its acknowledge returns; the core copies them on its synchronized commit request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs carry data only in shift; in func scan_en holds every chain closed"

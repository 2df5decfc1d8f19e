include = "signoff/nlf_top.limits.toml"
design = "designs/nlf_top.json"

[files]
synth = "build/flow/nlf_top/synth.v"
def = "build/flow/nlf_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/nlf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlf_top.shift.sdc"]

[[macro]]
name = "nlf_engine"
lef = "build/flow/nlf_engine/nlf_engine.lef"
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

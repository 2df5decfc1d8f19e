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

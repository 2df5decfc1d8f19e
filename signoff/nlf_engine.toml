include = ["signoff/nlf_engine.limits.toml", "signoff/nlf_engine.feeds.toml"]
design = "designs/nlf_engine.json"

[files]
synth = "build/flow/nlf_engine/synth.v"
def = "build/flow/nlf_engine/6_final.def"
gds = "build/flow/nlf_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlf_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlf_engine.shift.sdc"]

# ENGINE PORT BUDGETS
# The top takes 60% of the period on every engine input and output.
[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.020, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "qw_*"
modes = ["func"]
input_ns = [0.020, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.020, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fo_req_*"
modes = ["func"]
input_ns = [0.020, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dist_*"
modes = ["func"]
output_ns = [0.020, 0.444]
load_ff = 3.0

[[timing.port]]
name = "fo_valid"
modes = ["func"]
output_ns = [0.020, 0.444]
load_ff = 3.0

[[timing.port]]
name = "fo_data"
modes = ["func"]
output_ns = [0.020, 0.444]
load_ff = 3.0

# POWER-ONLY ENABLES
# A second bench binds the quiet-core checks to the clock gates and SRAMs, the
# check that each gated SRAM is clocked exactly in the cycles of its chip
# enable, and the check that no residual word is read twice with no write
# between. The design bench may not reach inside the design, so these run here,
# on the RTL only, for coverage and mutants.
[[extra_bench]]
top = "nlf_tb"
files = ["rtl/nlf_pkg.sv", "rtl/nlf_sync.sv", "rtl/nlf_reset_sync.sv", "rtl/nlf_sram_64x256.sv", "rtl/nlf_sram_2048x39.sv", "rtl/nlf_rf_128x64.sv", "rtl/nlf_in_frame.sv", "rtl/nlf_in_row_buffer.sv", "rtl/nlf_in_line_store.sv", "rtl/nlf_in_halo_store.sv", "rtl/nlf_in_quadrant.sv", "rtl/nlf_in_dist.sv", "rtl/nlf_qp_cond.sv", "rtl/nlf_weight_station.sv", "rtl/nlf_weight_seq.sv", "rtl/nlf_rd_decision.sv", "rtl/nlf_out_merge.sv", "rtl/nlf_ring_node.sv", "rtl/nlf_param_store.sv", "rtl/nlf_top.sv", "tb/nlf_tb.sv", "tb/nlf_power_checks.sv", "tb/nlf_sram_gate_checks.sv", "tb/nlf_residual_read_checks.sv"]
plusargs = ["+test=reset_min", "+test=workload"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Macros of the rest of the design, for the top's bench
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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# RESET, SCAN AND CLOCK PORTS
# The synchronous reset comes from the top's reset pipeline and has the data
# ports' budget. The scan ports keep the same budget in func, where they carry
# nothing.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.020, 0.444]
load_ff = 3.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# SHIFT
# Every port takes the same 60% share of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 6.0]
output_ns = [0.020, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0


# CLOCKS
set period 740.7
set ring_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# MODE
# Shift is timed in its own mode. Here the scan enable is low and the
# synchronized resets are free.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have typical views only, so they carry twice the cells' derate.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl

# WEST INPUT
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 330 [get_ports west_*]
set_input_delay {*}$core_outside -min 0 [get_ports west_*]

# EAST OUTPUT
set_output_delay {*}$core_outside -max 300 [get_ports east_*]
set_output_delay {*}$core_outside -min 0 [get_ports east_*]

# NORTH RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 37 shift on clk and chains 38 and 39 on ring_clk. The ports
# carry data only in shift, which has its own mode, and chains 0 to 31 pass
# straight through to the engines. Here they are taken as asynchronous and
# keep only a bound of one period of their chain's clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_max_delay -ignore_clock_latency $period -from [get_ports $core_scan_in]
set_max_delay -ignore_clock_latency $period -to [get_ports $core_scan_out]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports {scan_in[38] scan_in[39]}]
set_max_delay -ignore_clock_latency $ring_period -to [get_ports {scan_out[38] scan_out[39]}]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# RESETS
# Both resets assert asynchronously at their two-stage synchronizers, whose
# release is timed inside each domain. The port wire only needs a bound of one
# period of its own clock.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Every path between the two clocks ends at a two-stage synchronizer or at a
# hold register that is read only after its synchronized request. One core
# period bounds the data, so it settles before the request is seen.
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The status and acknowledge bits into the ring domain get the same bound.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

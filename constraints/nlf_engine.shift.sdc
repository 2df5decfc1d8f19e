# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ENGINE PORTS
# The scan enable is timed here, through its own buffer tree, with the same
# share of the period as the data ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set external [expr {0.6 * $period}]
set inputs [get_ports {rst_n scan_en scan_in[*] wt_* qw_* dec_* fo_req_*}]
set outputs [get_ports {scan_out[*] dist_* fo_valid fo_data[*]}]
set_input_delay {*}$outside -max $external $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 20 $outputs

source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists clock_trunk_layers]} { set_routing_layers -clock $clock_trunk_layers }

# FILL
# Fillers go in ahead of the router, so that it sees their rails.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit

# ANTENNAS
# The router bridges what it can. The kit's technology LEF has no antenna
# rules, so the check is expected to find nothing.
set antenna_nets [check_antennas -report_file $out_dir/5_2_route_antenna.rpt]

set violations 0
if {[file exists $out_dir/5_2_route_drc.rpt]} {
  set report [open $out_dir/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}

write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def

estimate_parasitics -global_routing
source flow/report.tcl
report_stage 5_2_route [list router_violations $violations antenna_nets $antenna_nets]

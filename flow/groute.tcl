source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $out_dir/5_1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Limits are repaired only where the global routes break one. Run on every
# net, the repair buffered 18,000 nets of the top for margin alone.
estimate_parasitics -global_routing
global_route -start_incremental
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limit_violations > 0} { repair_design }
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr hold_cells
}

# Hold buffers can lengthen paths that met, so setup is repaired once more.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
source flow/report.tcl
report_stage 5_1_grt [list hold_cells $hold_cells hold_area_um2 [format %.1f $hold_area]]

write_db $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def
write_guides $out_dir/5_1_grt.guide

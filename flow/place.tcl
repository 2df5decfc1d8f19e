source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(KIT)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_drv.rpt

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* [$master getName]]} { incr cells }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set record [open $out_dir/place_record.txt w]
puts $record "design $design"
puts $record "cells $cells"
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $record [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $record [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $record [format "hold_wns_ps %.1f" [worst_slack -min]]
close $record

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def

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

# PORT BUFFERS AT THE PINS
# Timing-driven placement takes out some of the port buffers, and the scan
# ports are stitched without any. Each port whose net still meets other cells
# gets a buffer here, and every port buffer is moved to its pin and set
# dont_touch, so that later repairs keep it.
if {[info exists port_buffer_cell]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} continue
    set pin [sta::find_pin [$bterm getName]]
    if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { set bare 1 }
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    if {$bare && [$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location $location \
        -buffer_name port_buffer -net_name port_net
      incr added
    } elseif {$bare} {
      insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] -location $location \
        -buffer_name port_buffer -net_name port_net
      incr added
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      $inst setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set_dont_touch [get_cells [$inst getName]]
      lappend port_buffers $inst
    }
  }
  puts "port buffers: $added added, [llength $port_buffers] at their pins"
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
improve_placement

# Legalized port buffers are set FIRM. The clock tree stage moved dont_touch
# buffers up to 35 um from their pins.
if {[info exists port_buffers]} {
  foreach inst $port_buffers { $inst setPlacementStatus FIRM }
}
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

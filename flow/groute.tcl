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
# net, the repair buffered 18,000 nets of the top for margin alone, and a
# single slew miss starts it on every net. So the driver of each net that
# breaks a limit is first sized up within its family, and repair_design runs
# only if a miss is left.
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc violating_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -verbose }
  set drivers {}
  foreach {match name} [regexp -all -inline -line {^Pin (\S+) [\^v]} $text] {
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$::block findInst [string range $name 0 $slash-1]]
    if {$inst eq "NULL"} { error "groute: no instance for pin $name" }
    set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
  }
  dict values $drivers
}

proc stronger_masters {master} {
  if {![regexp {^([A-Za-z0-9]+x)(\d+)(f?)(_.*)$} [$master getName] -> family drive fast suffix]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}(\\d+)f?${suffix}\$" [$candidate getName] -> size] && $size > $drive} {
        lappend found [list $size $candidate]
      }
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

estimate_parasitics -global_routing
global_route -start_incremental

# A net that every mode holds constant (scan_mode at the top) is timed in
# neither, so no repair saw its slew, though sign-off checks it. The case
# analysis on the ports is lifted while the limits are repaired, and set
# again after.
set held {}
foreach {mode sdc} $modes {
  set_mode $mode
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set value [sta::pin_sim_logic_value [sta::find_pin [$bterm getName]]]
    if {$value in {0 1}} { lappend held [list $mode [$bterm getName] $value] }
  }
}
foreach entry $held {
  lassign $entry mode port value
  set_mode $mode
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -global_routing

set sized 0
set drivers [violating_drivers]
if {[llength $drivers] > 50} { set drivers {} }
foreach inst $drivers {
  foreach master [stronger_masters [$inst getMaster]] {
    $inst swapMaster $master
    incr sized
    estimate_parasitics -global_routing
    if {[lsearch -exact [lmap other [violating_drivers] { $other getName }] [$inst getName]] < 0} break
  }
}
puts "drivers sized up for limits: $sized, misses left: [limit_violations]"
if {[limit_violations] > 0} { repair_design }

foreach entry $held {
  lassign $entry mode port value
  set_mode $mode
  set_case_analysis $value [get_ports $port]
}
puts "case analysis lifted for the limits: [llength $held] ports and modes"
estimate_parasitics -global_routing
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

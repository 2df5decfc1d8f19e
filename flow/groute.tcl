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
# A level may keep its clock trunks, the clock nets that reach no register or
# macro, on the upper layers that the tree was estimated on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists clock_trunk_layers]} { set_routing_layers -clock $clock_trunk_layers }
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

# SRAM CLOCK PINS ON GLOBAL ROUTES
# The channel wires to the SRAM clock pins read later on global routes than
# on the placement estimates that chose their taps (up to 30 ps at the top),
# and the post-route stage can slow a pin down but not bring it forward. A
# pin that now lands late at SS or FF has the buffer that joins it to the
# tree (the gate's driver, or the pin's own buffer) moved one level up, onto
# the input net of the tree buffer above, and is then sized back towards the
# flops' mean. Detailed routing and extraction still made these pins 4 to 7
# ps later than their global routes did, so the sizing aims a whole
# tolerance early, which the post-route stage can take back by slowing a pin.
# A move stays only if the pin ends nearer its aim.
source flow/report.tcl
set flop_pins [flop_clock_pins]
set target_slow [flop_mean $flop_pins func_slow]
set target_fast [flop_mean $flop_pins func_fast]
set aim_slow [expr {$target_slow - $sram_clock_tolerance}]
set aim_fast [expr {$target_fast - $sram_clock_tolerance}]

proc pin_miss {pin} {
  expr {max(abs([late_arrival $pin func_slow] - $::aim_slow), abs([late_arrival $pin func_fast] - $::aim_fast))}
}

proc pin_late {pin} {
  expr {[late_arrival $pin func_slow] > $::target_slow + $::sram_clock_tolerance || \
        [late_arrival $pin func_fast] > $::target_fast + $::sram_clock_tolerance}
}

# A gate above the pin's own cells is a register gate of the RTL or the tree
# builder's copy of one, and keeps to the plain gate cells (flow/report.tcl).
set copy_gates {}

proc cell_masters {inst} {
  regexp {^(BUF|ICG)(x[0-9a-zA-Z]+)_ASAP7_75t_} [[$inst getMaster] getName] -> kind size
  if {$inst in $::copy_gates} {
    set names $::plain_gate_cells
  } elseif {$kind eq "ICG"} {
    set names $::sram_gate_cells
  } else {
    set names [lmap size {3 4 4f 5 6f 8 10 12 12f 16f} { string cat BUFx $size }]
  }
  set found {}
  foreach name $names {
    foreach flavour {R L SL} { lappend found [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour] }
  }
  return $found
}

# Each cell in turn takes the master that lands the pin nearest its aim,
# within the slew aim at the pin and at any gate's clock pin.
proc size_towards_mean {pin cells} {
  set pins [list $pin]
  foreach inst $cells {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]] }
  }
  foreach round {1 2} {
    foreach inst $cells {
      set best [list [pin_miss $pin] [$inst getMaster]]
      foreach master [cell_masters $inst] {
        $inst swapMaster $master
        if {[tcl::mathfunc::max {*}[lmap each $pins { get_property $each slew_max_rise }]] > $::sram_clock_slew} continue
        set miss [pin_miss $pin]
        if {$miss < [lindex $best 0]} { set best [list $miss $master] }
      }
      $inst swapMaster [lindex $best 1]
    }
  }
  pin_miss $pin
}

# Every clock pin of every SRAM, the register file's write clock too, which
# has no arc out of it and so is no register clock to the timer.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "is_clock"] { lappend sram_pins $pin }
}

set moved 0
foreach pin $sram_pins {
  if {![pin_late $pin]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[llength [input_loads $net]] != 1} continue
  set cells [list [[$net getFirstOutput] getInst]]
  set tap [lindex $cells 0]
  if {[string match ICG* [[$tap getMaster] getName]]} {
    set gate_net [[$tap findITerm CLK] getNet]
    if {[llength [input_loads $gate_net]] != 1} continue
    set tap [[$gate_net getFirstOutput] getInst]
    lappend cells $tap
  }
  if {![string match BUF* [[$tap getMaster] getName]]} continue
  set input [$tap findITerm A]
  set tap_net [$input getNet]
  set upper [[$tap_net getFirstOutput] getInst]
  if {![string match BUF* [[$upper getMaster] getName]]} continue
  # A pin that a copy of a clock gate feeds through the tree's buffers also
  # has that gate sized. An x1 gate tracks the corners apart from the
  # buffers, and no size of the pin's own buffer alone took back the miss
  # at FF that it left. Its other sinks move a little with it.
  set net_above [[$upper findITerm A] getNet]
  foreach level {1 2} {
    set above [$net_above getFirstOutput]
    if {$above eq "NULL"} break
    set above [$above getInst]
    if {[string match ICG* [[$above getMaster] getName]]} {
      lappend cells $above
      lappend copy_gates $above
      break
    }
    if {![string match BUF* [[$above getMaster] getName]]} break
    set net_above [[$above findITerm A] getNet]
  }
  set slow_was [late_arrival $pin func_slow]
  set fast_was [late_arrival $pin func_fast]
  set miss_was [pin_miss $pin]
  set masters_was [lmap cell $cells { $cell getMaster }]
  set touch_held [lmap cell $cells { $cell isDoNotTouch }]
  foreach cell $cells { $cell setDoNotTouch 0 }

  $input disconnect
  $input connect [[$upper findITerm A] getNet]
  estimate_parasitics -global_routing
  set miss [size_towards_mean $pin $cells]
  if {$miss < $miss_was} {
    incr moved
    set action "moved up"
  } else {
    $input disconnect
    $input connect $tap_net
    foreach cell $cells master $masters_was { $cell swapMaster $master }
    estimate_parasitics -global_routing
    set action "kept"
  }
  foreach cell $cells was $touch_held { $cell setDoNotTouch $was }
  puts [format "SRAM clock pin %s: SS %.1f -> %.1f, FF %.1f -> %.1f against %.1f and %.1f ps, %s" [get_full_name $pin] \
    $slow_was [late_arrival $pin func_slow] $fast_was [late_arrival $pin func_fast] $target_slow $target_fast $action]
}
puts "SRAM clock pins moved up on global routes: $moved"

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
  if {[dict exists $before [$inst getName]] || ![hold_buffer $inst]} continue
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
report_stage 5_1_grt [list hold_cells $hold_cells hold_area_um2 [format %.1f $hold_area]]

write_db $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def
write_guides $out_dir/5_1_grt.guide

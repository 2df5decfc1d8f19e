source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set rules $::env(KIT)/rcx_patterns.rules

proc read_extraction {name} {
  global out_dir rules scenes
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$name.spef
  foreach scene $scenes { read_spef -corner $scene $out_dir/$name.spef }
}

# EXTRACTED PARASITICS
read_extraction 5_3_eco_routed

# EDITS
# Fillers come out first, so that new and larger cells find room.
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# CLOCK SINKS
set clock [lindex [all_clocks] 0]
set flop_pins {}
set sram_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  set master [get_property $cell ref_name]
  if {$master in $sram_masters} {
    lappend sram_pins $pin
  } elseif {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend flop_pins $pin
  }
}

proc late_arrival {pin scene} {
  set head "([get_name $::clock] ^) r "
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc flop_mean {scene} {
  set sum 0.0
  foreach pin $::flop_pins { set sum [expr {$sum + [late_arrival $pin $scene]}] }
  expr {$sum / [llength $::flop_pins]}
}

proc launch_slack {pin} {
  set slack 1e6
  foreach path [find_timing_paths -from $pin -path_delay max -scenes func_slow -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

set clock_table [open $out_dir/5_3_eco_clock.txt w]
set target_slow [flop_mean func_slow]
set target_fast [flop_mean func_fast]
puts $clock_table [format "flop mean late arrival: %.1f ps SS, %.1f ps FF" $target_slow $target_fast]

# SRAM CLOCK BUFFERS
# Each SRAM whose extracted arrival misses the flops' mean by more than the
# tolerance gets its own clock buffer resized, in cell size and threshold
# voltage. An SRAM that is still early behind the best size, or that shares
# its leaf with flops, gets a new buffer at its pin, sized the same way. A
# size that would leave the SRAM's read paths short of setup is not taken.
set tolerance 5.0              ;# ps
set sizes {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach flavour {R L SL} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} { lappend sizes $master }
  }
}

# A buffer that the clock-tree stage marked dont_touch is freed while it is
# sized, since this stage is the one meant to size it, and marked again.
proc best_size {buffer pin} {
  global sizes target_slow target_fast
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set floor [expr {min(0.0, [launch_slack $pin])}]
  set best [list 1e9 [$buffer getMaster]]
  foreach master $sizes {
    $buffer swapMaster $master
    set miss [expr {abs([late_arrival $pin func_slow] - $target_slow) + abs([late_arrival $pin func_fast] - $target_fast)}]
    if {$miss < [lindex $best 0] && [launch_slack $pin] >= $floor} { set best [list $miss $master] }
  }
  $buffer swapMaster [lindex $best 1]
  $buffer setDoNotTouch $held
  return [lindex $best 0]
}

set eco_count 0
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set slow_was [late_arrival $pin func_slow]
  set fast_was [late_arrival $pin func_fast]
  set action kept
  if {abs($slow_was - $target_slow) > $tolerance} {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    set buffer [$driver getInst]
    set loads 0
    foreach load [[$iterm getNet] getITerms] { incr loads [$load isInputSignal] }
    set own [expr {$loads == 1 && [string match BUF* [[$buffer getMaster] getName]]}]
    set miss 1e9
    if {$own} {
      set miss [best_size $buffer $pin]
      set action "resized [[$buffer getMaster] getName]"
    }
    if {[late_arrival $pin func_slow] < $target_slow - $tolerance && (!$own || $miss > 2 * $tolerance)} {
      lassign [$iterm getAvgXY] found x y
      set inserted [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_eco_$eco_count -net_name sram_clock_eco_net_$eco_count]
      set buffer [sta::sta_to_db_inst $inserted]
      best_size $buffer $pin
      set action "inserted [[$buffer getMaster] getName]"
      incr eco_count
    }
  }
  puts $clock_table [format "%-60s SS %6.1f -> %6.1f  FF %6.1f -> %6.1f  %s" $name $slow_was \
    [late_arrival $pin func_slow] $fast_was [late_arrival $pin func_fast] $action]
}

# HOLD
# Every scene is repaired on the extracted wires, with the level's margin.
# Ends that the repair leaves get a buffer at the pin.
repair_timing -hold -hold_margin $hold_margin
for {set round 0} {$round < 3} {incr round} {
  set ends {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
      dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
  }
  if {[dict size $ends] == 0} break
  dict for {name pin} $ends {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name hold_eco_$eco_count -net_name hold_eco_net_$eco_count
    incr eco_count
  }
}
if {[worst_slack -max -scene func_slow] < $setup_margin} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
}

# PLACEMENT
# Only new and resized cells may move. The rest stay locked for the
# legalizer and are placed again as they were.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# ROUTING
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit
filler_placement $filler_cells
global_connect
check_placement -verbose

set violations 0
if {[file exists $out_dir/5_3_eco_drc.rpt]} {
  set report [open $out_dir/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}

source flow/rename_clashes.tcl
write_db $out_dir/5_3_eco.odb
write_def $out_dir/5_3_eco.def

# RESULT ON NEW EXTRACTION
read_extraction 5_3_eco
puts $clock_table [format "flop mean late arrival after: %.1f ps SS, %.1f ps FF" [flop_mean func_slow] [flop_mean func_fast]]
foreach pin $sram_pins {
  puts $clock_table [format "%-60s SS %6.1f  FF %6.1f" [get_full_name $pin] [late_arrival $pin func_slow] [late_arrival $pin func_fast]]
}
close $clock_table

# HOLD BUFFERS
# Buffers from every hold repair, told apart by their names (hold_count is a
# register). A buffer whose loads, through further hold buffers, are scan
# inputs alone serves shift.
proc hold_buffer {inst} {
  expr {[regexp {^hold(_eco_)?[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc shift_only {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[hold_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
    }
  }
  return 1
}

set split {func {0 0.0} shift {0 0.0}}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set mode [expr {[shift_only $inst] ? "shift" : "func"}]
  lassign [dict get $split $mode] count sum
  dict set split $mode [list [incr count] [expr {$sum + $area}]]
}

source flow/report.tcl
set extra [list eco_cells [llength $changed] router_violations $violations]
dict for {mode figures} $split {
  lappend extra hold_${mode}_cells [lindex $figures 0] hold_${mode}_area_um2 [format %.1f [lindex $figures 1]]
}
report_stage 5_3_eco $extra

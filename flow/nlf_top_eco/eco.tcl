source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $::env(START_ODB)
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $::env(EDITS)

# START PARASITICS
# Leaves are chosen on the start's extracted wires.
foreach scene $scenes { read_spef -corner $scene $::env(START_SPEF) }

# START CELLS
# Fill comes out first, so that new cells find room, and goes back in after
# routing. Every other cell of the start is kept.
remove_fillers
set start {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# NEW NETS AND CELLS
proc net_of {item} {
  global block flop_outputs
  lassign $item kind name pin
  if {$kind eq "register"} {
    if {[dict exists $flop_outputs $name]} { return [dict get $flop_outputs $name] }
    return [[[$block findInst $name] findITerm $pin] getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL" && $kind eq "new"} { set net [odb::dbNet_create $block $name] }
  if {$net eq "NULL"} { error "eco: no net $name in the start" }
  return $net
}

# Each new register takes the scan twin of its synthesized flop, as the
# start's registers did.
set flop_outputs {}
set new_cells {}
set new_flops {}
set index 0
foreach flop $eco_flops {
  lassign $flop name master source pins
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  set output [odb::dbNet_create $block eco_q[incr index]]
  [$inst findITerm QN] connect $output
  dict set flop_outputs $name $output
  lappend new_cells $inst
  lappend new_flops [list $inst $source]
}
foreach flop $eco_flops {
  lassign $flop name master source pins
  set inst [$block findInst $name]
  foreach {pin item} $pins { [$inst findITerm $pin] connect [net_of $item] }
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin item} $pins { [$inst findITerm $pin] connect [net_of $item] }
  lappend new_cells $inst
}
foreach rewire $eco_rewires {
  lassign $rewire name pin item
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [net_of $item]
}
puts "eco: [llength $eco_flops] flops, [llength $eco_cells] gates, [llength $eco_rewires] inputs moved"

# WEST PORT BUFFER
# The new west input had no load in the start, and so no buffer.
set port_buffer_master BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} { set bare 1 }
  }
  if {!$bare} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set port_name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] eco_port_buffer_$port_name]
  set inner [odb::dbNet_create $block eco_port_net_$port_name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  puts "eco: buffer at [$bterm getName]"
}

# PLACES
# Each new cell starts at the mean place of the start cells that it meets,
# and a cell that meets only new cells at the mean of those.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lappend places [$cell getLocation]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend places [list $x $y] }
    }
  }
  return $places
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[string match eco_port_buffer_* [$inst getName]]} continue
    set places [neighbours $inst]
    if {[llength $places] == 0} continue
    set x 0
    set y 0
    foreach place $places { lassign $place px py; incr x $px; incr y $py }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}

# CLOCK LEAVES
# A leaf is known by the gate or port at its root. Each new flop takes a leaf
# of the root that synthesis gave its register, near its place and with the
# arrival closest to the mean of that root's registers there. The west port
# register takes a leaf of the west port registers.
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [regsub {_[0-9]+$} [$inst getName] ""] }
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
}

proc root_port {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : ""}]
    if {$input eq ""} {
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm; break } }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
}

proc late_arrival {pin scene clock_name} {
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  set at [string first "($clock_name ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length "($clock_name ^) r "]}] end] %f:%f early late] != 2} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

set leaves {}
foreach inst [dict keys $start] {
  set cell [$block findInst $inst]
  if {![string match SDFH* [[$cell getMaster] getName]]} continue
  set net [[$cell findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $leaves $name]} { dict set leaves $name [list [root_of $net] {}] }
  dict set leaves $name [list [lindex [dict get $leaves $name] 0] [concat [lindex [dict get $leaves $name] 1] [list $inst]]]
}

set clock_radius [expr {int($clock_radius_um * $dbu)}]
set choices {}
foreach flop $new_flops {
  lassign $flop inst source
  set west_port [string match {u_in_dist.port_data\\\[*} [$inst getName]]
  if {$west_port} {
    # A port register stands in the port band beside its buffer, as the
    # other west port registers do.
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    $inst setLocation {*}[[$driver getInst] getLocation]
  }
  lassign [$inst getLocation] x y
  set candidates {}
  for {set radius $clock_radius} {[llength $candidates] == 0 && $radius < 64 * $clock_radius} {set radius [expr {2 * $radius}]} {
    dict for {net entry} $leaves {
      lassign $entry root sinks
      if {!$west_port && $root ne $source} continue
      set near {}
      foreach sink $sinks {
        lassign [[$block findInst $sink] getLocation] sx sy
        set close [expr {abs($sx - $x) + abs($sy - $y) < $radius}]
        if {$close && (!$west_port || [string match {u_in_dist.port_data\\\[*} $sink])} {
          lappend near $sink
        }
      }
      if {[llength $near]} { lappend candidates [list $net $near] }
    }
  }
  if {[llength $candidates] == 0} { error "eco: no clock leaf of $source near [$inst getName]" }
  set sum 0.0
  set count 0
  set clock_name [root_port [$block findNet [lindex $candidates 0 0]]]
  foreach candidate $candidates {
    foreach sink [lindex $candidate 1] {
      set sum [expr {$sum + [late_arrival [get_pins $sink/CLK] func_slow $clock_name]}]
      incr count
    }
  }
  set target [expr {$sum / $count}]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net near
    set arrival [late_arrival [get_pins [lindex $near 0]/CLK] func_slow $clock_name]
    if {$best eq "" || abs($arrival - $target) < [lindex $best 1]} {
      set best [list $net [expr {abs($arrival - $target)}] $arrival]
    }
  }
  lassign $best net miss arrival
  [$inst findITerm CLK] connect [$block findNet $net]
  lappend choices [format "%-45s %-12s %-28s %7.1f ps (mean %7.1f)" [$inst getName] $source $net $arrival $target]
}

# SCAN
# A new flop goes into the chain of its clock just ahead of the nearest start
# flop on the same root port, and never ahead of a synchronizer's first stage.
set sync_first_stage {*_sync.stage1*}
set stitched {}
foreach flop $new_flops {
  lassign $flop inst source
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set port [root_port $clock_net]
  set best {}
  foreach name [dict keys $start] {
    set cell [$block findInst $name]
    if {![string match SDFH* [[$cell getMaster] getName]] || [string match $sync_first_stage $name]} continue
    set cell_clock [[$cell findITerm CLK] getNet]
    if {[root_port $cell_clock] ne $port} continue
    lassign [$cell getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $cell $distance] }
  }
  set next [lindex $best 0]
  set link [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend stitched [list [$inst getName] [$next getName]]
}

# REPAIR
# Only new cells and the nets that meet them may change: every start cell,
# and every start net without a new pin, is held.
proc new_nets {} {
  global block start touched
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
}

set touched {}
new_nets
foreach pair $stitched {
  set net [[[$block findInst [lindex $pair 1]] findITerm SI] getNet]
  dict set touched [$net getName] $net
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

proc lock_start {status} {
  global block start
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} continue
    set was [dict get $start [$inst getName]]
    if {$was ne "PLACED"} continue
    $inst setPlacementStatus $status
  }
}

# Every net with a new pin is routed again, and no other.
proc route_new {} {
  global touched out_dir max_routing_layer route_time_limit
  global block
  new_nets
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit
}

# First round on placement estimates, second on the extracted wires, which
# read the new paths slower.
lock_start LOCKED
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
route_new

extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out_dir/5_3_eco_routed.spef
foreach scene $scenes { read_spef -corner $scene $out_dir/5_3_eco_routed.spef }
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
route_new
lock_start PLACED
foreach object $held { $object setDoNotTouch 0 }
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

# RECORD
set removed 0
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr removed }
}
set record [open $out_dir/eco_cells.txt w]
puts $record "nets_routed_again [dict size $touched]"
puts $record "router_violations $violations"
puts $record "start_cells_missing $removed"
foreach line $choices { puts $record "clock $line" }
foreach pair $stitched { puts $record "scan [lindex $pair 0] ahead of [lindex $pair 1]" }
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
puts $record "start_cells_resized $resized"
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  puts $record [format "cell %-50s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $record
puts "eco: [dict size $touched] nets routed again, $violations router violations"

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
source flow/report.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# Clock trunks keep the layers that the routing stages gave them, so that a
# tree net routed again here stays on them.
if {[info exists clock_trunk_layers]} { set_routing_layers -clock $clock_trunk_layers }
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
set flop_pins [flop_clock_pins]
set sram_pins {}
foreach pin [all_registers -rise_clock [lindex [all_clocks] 0] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} { lappend sram_pins $pin }
}

# A clock pin with no arc out of it, such as the register file's write
# clock, is no register clock to the timer, so it is added here.
set listed [lmap pin $sram_pins { get_full_name $pin }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "is_clock"] {
    if {[get_full_name $pin] ni $listed} { lappend sram_pins $pin }
  }
}
set gates [gated_srams $block]

proc launch_slack {pin} {
  set slack 1e6
  foreach path [find_timing_paths -from $pin -path_delay max -scenes func_slow -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

set clock_table [open $out_dir/5_3_eco_clock.txt w]
set target_slow [flop_mean $flop_pins func_slow]
set target_fast [flop_mean $flop_pins func_fast]
puts $clock_table [format "flop mean late arrival: %.1f ps SS, %.1f ps FF" $target_slow $target_fast]

# SRAM CLOCK DRIVERS
# Each SRAM whose extracted arrival misses the flops' mean by more than the
# tolerance at SS or FF gets the cell that drives its clock pin alone resized,
# in cell size and threshold voltage: its clock gate, or its own clock
# buffer. The size and threshold voltage of a gate's driver are chosen with
# the gate, since the two cells track the corners differently and the pair
# can land nearer the mean at both than the gate alone. Gates and buffers
# slow down more from FF to SS than the tree does, so both corners are
# weighed alike. An SRAM that is still early behind the best
# size, or that shares its leaf with flops, gets a new buffer at its pin,
# sized the same way. A size that would leave the SRAM's read paths short of
# setup, or its clock pin or its gate's clock pin over the slew aim, is not
# taken.
set sizes {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach flavour {R L SL} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} { lappend sizes $master }
  }
}

set gate_sizes {}
foreach cell $sram_gate_cells {
  foreach flavour {R L SL} { lappend gate_sizes [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] }
}

proc pin_miss {pin} {
  expr {max(abs([late_arrival $pin func_slow] - $::target_slow), abs([late_arrival $pin func_fast] - $::target_fast))}
}

proc flavours {master} {
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem
  lmap flavour {R L SL} { [ord::get_db] findMaster $stem$flavour }
}

# The buffer or gate that drives the pin alone, or nothing
proc own_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[llength [input_loads $net]] != 1} { return "" }
  set driver [[$net getFirstOutput] getInst]
  expr {[regexp {^(BUF|ICG)} [[$driver getMaster] getName]] ? $driver : ""}
}

# The gate in front of an SRAM pin and the gate's own driver
proc gate_cells {pin} {
  foreach gated $::gates {
    lassign $gated gate buffer sram_pin
    if {$sram_pin ne [sta::sta_to_db_pin $pin]} continue
    set cells [list $gate]
    set net [[$gate findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[llength [input_loads $net]] == 1 && [string match BUF* [[$driver getMaster] getName]]} { lappend cells $driver }
    return $cells
  }
  return {}
}

# Every choice of the others' masters, one list each: their threshold
# voltages, or with driver_sizes also the sizes of a gate's driver buffer
proc combinations {cells {choices flavours}} {
  set found [list {}]
  foreach cell $cells {
    set found [concat {*}[lmap done $found { lmap master [$choices [$cell getMaster]] { concat $done [list $master] } }]]
  }
  return $found
}

proc driver_sizes {master} {
  if {![string match BUF* [$master getName]]} { return [flavours $master] }
  set found {}
  foreach size $::sram_driver_sizes {
    foreach flavour {R L SL} { lappend found [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour] }
  }
  return $found
}

# Slew at the SRAM pin and at the clock pin of any gate among the cells
proc slews_ok {pin cells} {
  set pins [list $pin]
  foreach inst $cells {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]] }
  }
  expr {[tcl::mathfunc::max {*}[lmap each $pins { get_property $each slew_max_rise }]] <= $::sram_clock_slew}
}

# Cells that the clock-tree stage marked dont_touch are freed while they are
# sized, since this stage is the one meant to size them, and marked again.
proc best_size {cell pin masters {others {}} {choices flavours}} {
  set cells [concat [list $cell] $others]
  set held [lmap inst $cells { $inst isDoNotTouch }]
  foreach inst $cells { $inst setDoNotTouch 0 }
  set floor [expr {min(0.0, [launch_slack $pin])}]
  set best [list [pin_miss $pin] [lmap inst $cells { $inst getMaster }]]
  foreach combination [combinations $others $choices] {
    foreach inst $others master $combination { $inst swapMaster $master }
    foreach master $masters {
      $cell swapMaster $master
      set miss [pin_miss $pin]
      if {$miss >= [lindex $best 0] || ![slews_ok $pin $cells]} continue
      if {[launch_slack $pin] >= $floor} { set best [list $miss [concat [list $master] $combination]] }
    }
  }
  foreach inst $cells master [lindex $best 1] { $inst swapMaster $master }
  foreach inst $cells was $held { $inst setDoNotTouch $was }
  return [lindex $best 0]
}

set eco_count 0
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set slow_was [late_arrival $pin func_slow]
  set fast_was [late_arrival $pin func_fast]
  set action kept
  set driver [own_driver $pin]
  if {[pin_miss $pin] > $sram_clock_tolerance} {
    set iterm [sta::sta_to_db_pin $pin]
    set miss 1e9
    if {$driver ne ""} {
      set masters [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_sizes : $sizes}]
      set miss [best_size $driver $pin $masters [lsearch -all -inline -not -exact [gate_cells $pin] $driver] driver_sizes]
      set action "resized"
    }
    if {[late_arrival $pin func_slow] < $target_slow - $sram_clock_tolerance && ($driver eq "" || $miss > 2 * $sram_clock_tolerance)} {
      lassign [$iterm getAvgXY] found x y
      set inserted [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_eco_$eco_count -net_name sram_clock_eco_net_$eco_count]
      set driver [sta::sta_to_db_inst $inserted]
      best_size $driver $pin $sizes
      set action "inserted"
      incr eco_count
    }
  }
  foreach cell [lsort -unique [concat [list $driver] [gate_cells $pin]]] {
    if {$cell ne ""} { append action " [[$cell getMaster] getName]" }
  }
  puts $clock_table [format "%-60s SS %6.1f -> %6.1f  FF %6.1f -> %6.1f  %s" $name $slow_was \
    [late_arrival $pin func_slow] $fast_was [late_arrival $pin func_fast] $action]
}

# SHARED BRANCHES
# SRAM pins that share a branch behind a register gate of the RTL (at the
# top, the line-store and left-halo macros behind copies of the
# distributor's gate) move together when any cell of the branch is sized, so
# sizing each pin's own buffer alone can leave one of them outside the
# tolerance. A pin still outside it has its branch sized as a whole: the
# gate, in the plain gate cells (flow/report.tcl), and every buffer
# between the gate and the branch's SRAM pins, each in turn taking the master
# that brings the worst pin of the branch nearest the flops' mean, within the
# slew aim at every load of the branch and without shortening the SRAMs' read
# paths below their setup. With outline false only threshold voltages
# change, so no wire moves.
set plain_gate_sizes {}
foreach cell $plain_gate_cells {
  foreach flavour {R L SL} { lappend plain_gate_sizes [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] }
}

proc sram_gate {inst} {
  foreach gated $::gates { if {[lindex $gated 0] eq $inst} { return 1 } }
  return 0
}

# {gate buffers pins}: the register gate above an SRAM pin, within four
# buffers of it, the buffers below the gate on the way to SRAM pins, and
# those SRAM pins; empty where no such gate stands
proc branch_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set gate ""
  for {set level 0} {$level < 5} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {![sram_gate $inst]} { set gate $inst }
      break
    }
    if {![string match BUF* $master]} { return {} }
    set iterm [$inst findITerm A]
  }
  if {$gate eq ""} { return {} }
  set buffers {}
  set pins {}
  set stack [list [[$gate findITerm GCLK] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [input_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::sram_masters} {
        lappend pins [sta::db_to_sta_pin $load]
      } elseif {[string match BUF* $master]} {
        lappend buffers $inst
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  # A buffer is found before the buffers below it, so from the end of the
  # list each one's loads are judged before the buffer itself.
  set reaches {}
  foreach inst [lreverse $buffers] {
    foreach load [input_loads [[$inst findITerm Y] getNet]] {
      set below [$load getInst]
      if {[[$below getMaster] getName] in $::sram_masters || [dict exists $reaches $below]} { dict set reaches $inst 1 }
    }
  }
  set on_way [lmap inst $buffers { expr {[dict exists $reaches $inst] ? $inst : [continue]} }]
  list $gate $on_way $pins
}

proc branch_miss {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { pin_miss $pin }]
}

# Loads of the branch's cells, each with the slew it may take: the aim at
# an SRAM pin, and elsewhere (a gate's clock pin too) the aim or the slew it
# had before, whichever is larger
proc branch_loads {cells} {
  set loads {}
  foreach inst $cells {
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$gate} {
      set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
      lappend loads [list $pin [expr {max($::sram_clock_slew, [get_property $pin slew_max_rise])}]]
    }
    foreach load [input_loads [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]] {
      set pin [sta::db_to_sta_pin $load]
      if {[[[$load getInst] getMaster] getName] in $::sram_masters} {
        lappend loads [list $pin $::sram_clock_slew]
      } else {
        lappend loads [list $pin [expr {max($::sram_clock_slew, [get_property $pin slew_max_rise])}]]
      }
    }
  }
  return $loads
}

proc branch_slews_ok {loads} {
  foreach load $loads {
    lassign $load pin limit
    if {[get_property $pin slew_max_rise] > $limit} { return 0 }
  }
  return 1
}

proc branch_launch_slack {pins} {
  tcl::mathfunc::min {*}[lmap pin $pins { launch_slack $pin }]
}

proc size_branch {gate buffers pins outline} {
  set cells [concat [list $gate] $buffers]
  set held [lmap inst $cells { $inst isDoNotTouch }]
  foreach inst $cells { $inst setDoNotTouch 0 }
  set floor [expr {min(0.0, [branch_launch_slack $pins])}]
  # A gate copy that came in as another cell takes the plain gate cell that
  # serves its pins best, whatever the miss, within the slew aim at its own
  # loads.
  if {$outline && [$gate getMaster] ni $::plain_gate_sizes} {
    set best [list 1e9 ""]
    set out [lmap load [input_loads [[$gate findITerm GCLK] getNet]] { list [sta::db_to_sta_pin $load] $::sram_clock_slew }]
    foreach master $::plain_gate_sizes {
      $gate swapMaster $master
      set trial [branch_miss $pins]
      if {$trial < [lindex $best 0] && [branch_slews_ok $out]} { set best [list $trial $master] }
    }
    if {[lindex $best 1] eq ""} { error "eco: no plain gate cell for [$gate getName] keeps the slew aim at its loads" }
    $gate swapMaster [lindex $best 1]
  }
  set loads [branch_loads $cells]
  set miss [branch_miss $pins]
  foreach round {1 2 3} {
    set was $miss
    foreach inst $cells {
      if {!$outline} {
        set masters [flavours [$inst getMaster]]
      } elseif {$inst eq $gate} {
        set masters $::plain_gate_sizes
      } else {
        set masters $::sizes
      }
      set best [list $miss [$inst getMaster]]
      foreach master $masters {
        $inst swapMaster $master
        set trial [branch_miss $pins]
        if {$trial >= [lindex $best 0] - 0.05 || ![branch_slews_ok $loads]} continue
        if {[branch_launch_slack $pins] >= $floor} { set best [list $trial $master] }
      }
      $inst swapMaster [lindex $best 1]
      set miss [lindex $best 0]
    }
    if {$miss >= $was - 0.05} break
  }
  foreach inst $cells was $held { $inst setDoNotTouch $was }
  return $miss
}

proc size_branches {outline} {
  set sized {}
  foreach pin $::sram_pins {
    if {[pin_miss $pin] <= $::sram_clock_tolerance} continue
    set branch [branch_of $pin]
    if {![llength $branch]} continue
    lassign $branch gate buffers pins
    if {[dict exists $sized [$gate getName]]} continue
    set was [branch_miss $pins]
    set miss [size_branch $gate $buffers $pins $outline]
    dict set sized [$gate getName] 1
    puts $::clock_table [format "branch of %s: %d buffers, %d SRAM pins, worst %.1f -> %.1f ps, gate %s" [$gate getName] \
      [llength $buffers] [llength $pins] $was $miss [[$gate getMaster] getName]]
  }
  dict size $sized
}
size_branches 1

# CLOCK ARRIVAL
# A level that sets clock_mean_aim keeps its flops' mean clock arrival where
# an earlier release had it, since its port budgets count from that mean. A
# delay buffer goes between the clock port and the tree's root buffer, beside
# the root: the size and threshold voltage that land the mean nearest the aim
# at SS and FF alike. The buffer delays every sink of the clock alike, so the
# shift at a sample of flops is the mean's, and the SRAM pins keep their
# place against the mean. Until it is routed, the new cell's wires are not
# in the parasitics, so its threshold voltage is chosen once more on the new
# extraction (RESULT ON NEW EXTRACTION).
set clock_delay ""
proc mean_miss {} {
  set shift_slow 0.0
  set shift_fast 0.0
  foreach pin $::mean_sample was $::mean_base {
    set shift_slow [expr {$shift_slow + [late_arrival $pin func_slow] - [lindex $was 0]}]
    set shift_fast [expr {$shift_fast + [late_arrival $pin func_fast] - [lindex $was 1]}]
  }
  set count [llength $::mean_sample]
  expr {max(abs($::mean_slow + $shift_slow / $count - [lindex $::clock_mean_aim 0]), \
            abs($::mean_fast + $shift_fast / $count - [lindex $::clock_mean_aim 1]))}
}

# The delay buffer takes the master that misses least, its own kept on a tie
proc best_delay {masters} {
  set best [list [mean_miss] [$::clock_delay getMaster]]
  foreach master $masters {
    $::clock_delay swapMaster $master
    set miss [mean_miss]
    if {$miss < [lindex $best 0]} { set best [list $miss $master] }
  }
  $::clock_delay swapMaster [lindex $best 1]
  return [lindex $best 0]
}

if {[info exists clock_mean_aim]} {
  set mean_slow [flop_mean $flop_pins func_slow]
  set mean_fast [flop_mean $flop_pins func_fast]
  set mean_sample [lrange $flop_pins 0 19]
  set mean_base [lmap pin $mean_sample { list [late_arrival $pin func_slow] [late_arrival $pin func_fast] }]
  set roots [input_loads [[$block findBTerm [get_name [lindex [all_clocks] 0]]] getNet]]
  if {[llength $roots] != 1} { error "eco: the clock port drives [llength $roots] pins, not one root buffer" }
  lassign [[lindex $roots 0] getAvgXY] found x y
  set miss_before [mean_miss]
  set clock_delay [sta::sta_to_db_inst [insert_buffer -buffer_cell [[lindex $sizes 0] getName] \
    -load_pins [list [sta::db_to_sta_pin [lindex $roots 0]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay -net_name clock_delay_net]]
  set miss [best_delay $sizes]
  puts $clock_table [format "clock delay %s: flops' mean %.1f ps SS, %.1f ps FF against %.1f and %.1f, off by %.1f ps before, %.1f ps predicted" \
    [[$clock_delay getMaster] getName] $mean_slow $mean_fast {*}$clock_mean_aim $miss_before $miss]
}

# A cell that changed its threshold voltage alone keeps its outline.
proc outline {master_name} { regsub {_(R|L|SL)$} $master_name "" }

# ROUNDS
# Hold repair, placement, routing and extraction make a round. Routing moves
# the SRAM pins of a shared branch by a picosecond or two, so if one of them
# ends outside the tolerance on the new extraction, the branch is sized once
# more on it and a second round places and routes what changed.
proc branch_misses {} {
  set found 0
  foreach pin $::sram_pins {
    if {[pin_miss $pin] > $::sram_clock_tolerance && [llength [branch_of $pin]]} { incr found }
  }
  return $found
}

set eco_round 1
set eco_cells {}
while 1 {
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
  # legalizer and are placed again as they were. A cell that changed its
  # threshold voltage alone keeps its outline and pins, so it stays too, and its
  # nets keep their wires.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [outline [dict get $before $name]] ne [outline [[$inst getMaster] getName]]} {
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
  foreach inst $changed { dict set eco_cells [$inst getName] 1 }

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

  read_extraction 5_3_eco
  set target_slow [flop_mean $flop_pins func_slow]
  set target_fast [flop_mean $flop_pins func_fast]
  if {$eco_round >= 2 || [branch_misses] == 0} break
  incr eco_round
  puts $clock_table [format "round %d: flop mean late arrival %.1f ps SS, %.1f ps FF" $eco_round $target_slow $target_fast]
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  size_branches 1
}

# RESULT ON NEW EXTRACTION
# The clock delay buffer's threshold voltage is chosen again, now that its
# wires are extracted. Then an SRAM pin that the new wires moved past the
# tolerance gets the threshold voltages of its gate and the gate's driver, or
# of its buffer, chosen again, and then those of its shared branch, if it has
# one.
# Their outlines stay, so no wire changes, and the layout is written once
# more. A pin still outside the tolerance at either corner stops the flow
# (below).
puts $clock_table [format "flop mean late arrival after: %.1f ps SS, %.1f ps FF" $target_slow $target_fast]
set misses {}
set trims 0
set delay_trimmed 0
if {$clock_delay ne ""} {
  set mean_slow $target_slow
  set mean_fast $target_fast
  set mean_base [lmap pin $mean_sample { list [late_arrival $pin func_slow] [late_arrival $pin func_fast] }]
  set master_was [$clock_delay getMaster]
  best_delay [flavours $master_was]
  if {[$clock_delay getMaster] ne $master_was} {
    set delay_trimmed 1
    set target_slow [flop_mean $flop_pins func_slow]
    set target_fast [flop_mean $flop_pins func_fast]
  }
  puts $clock_table [format "clock delay %s: flops' mean %.1f ps SS, %.1f ps FF against %.1f and %.1f" \
    [[$clock_delay getMaster] getName] $target_slow $target_fast {*}$clock_mean_aim]
}
set actions {}
foreach pin $sram_pins {
  set driver [own_driver $pin]
  if {[pin_miss $pin] > $sram_clock_tolerance && $driver ne ""} {
    best_size $driver $pin [flavours [$driver getMaster]] [lsearch -all -inline -not -exact [gate_cells $pin] $driver]
    dict set actions [get_full_name $pin] "threshold voltage"
    incr trims
  }
}
incr trims [size_branches 0]
incr trims $delay_trimmed
foreach pin $sram_pins {
  set action [expr {[dict exists $actions [get_full_name $pin]] ? [dict get $actions [get_full_name $pin]] : ""}]
  set slow [late_arrival $pin func_slow]
  set fast [late_arrival $pin func_fast]
  puts $clock_table [format "%-60s SS %6.1f  FF %6.1f  off %+5.1f %+5.1f  slew %4.1f  %s" [get_full_name $pin] $slow $fast \
    [expr {$slow - $target_slow}] [expr {$fast - $target_fast}] [get_property $pin slew_max_rise] $action]
  if {[pin_miss $pin] > $sram_clock_tolerance} { lappend misses [get_full_name $pin] }
}
if {[llength $gates]} {
  puts $clock_table [format "worst enable slack at the SRAM gates, SS: %.1f ps" [sram_enable_slack [gated_srams $block]]]
}
close $clock_table
if {$trims} {
  write_db $out_dir/5_3_eco.odb
  write_def $out_dir/5_3_eco.def
}

# HOLD BUFFERS
# A buffer whose loads, through further hold buffers, are scan inputs alone
# serves shift.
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

set extra [list eco_cells [dict size $eco_cells] router_violations $violations]
dict for {mode figures} $split {
  lappend extra hold_${mode}_cells [lindex $figures 0] hold_${mode}_area_um2 [format %.1f [lindex $figures 1]]
}
report_stage 5_3_eco $extra

# A miss stops the flow. The open row sram_clock_balance names the top's
# line-store and left-halo pins alone, so only their misses may stand.
if {[llength $misses]} {
  set message "eco: [llength $misses] SRAM clock pins more than $sram_clock_tolerance ps from the flops' mean: [join $misses {, }]"
  set listed 0
  set pending [open tb/pending]
  foreach line [split [read $pending] \n] {
    if {[lindex [split [string trim $line]] 0] eq "sram_clock_balance"} { set listed 1 }
  }
  close $pending
  set unlisted $misses
  if {$listed && $design eq "nlf_top"} {
    set unlisted [lsearch -all -inline -not -regexp $misses {^u_in_dist\.u_(line|halo)\.}]
  }
  if {[llength $unlisted]} { error "$message; not open: [join $unlisted {, }]" }
  puts "$message (open, listed in tb/pending)"
}

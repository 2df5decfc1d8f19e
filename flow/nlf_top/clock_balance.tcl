# CLOCK ARRIVALS
# Arrivals are taken midway between early and late at the slow corner, so
# the derates drop out and the engine view's nominal insertion compares.
proc balance_arrival {iterm} {
  with_output_to_variable text {
    report_arrival -scene func_slow -digits 2 [sta::db_to_sta_pin $iterm]
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc average {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

# Every buffer that drives registers or SRAM clock pins of clk, with those
# pins. A leaf that drives an engine clock pin is left to the engine pass.
proc clock_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set engine 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $::engine_master} { set engine 1 }
      if {[$master isBlock] && [$master getName] ni $::sram_masters} continue
      if {[is_buffer [$iterm getInst]] || [string match ICG* [$master getName]]} continue
      lappend sinks $iterm
    }
    if {$engine || ![llength $sinks]} continue
    if {[balance_arrival [lindex $sinks 0]] eq ""} continue
    lappend leaves [list $inst $sinks]
  }
  return $leaves
}

proc leaf_arrival {sinks} {
  average [lmap iterm $sinks { balance_arrival $iterm }]
}

proc top_arrivals {block} {
  set flops {}
  set srams {}
  foreach leaf [clock_leaves $block] {
    foreach iterm [lindex $leaf 1] {
      set arrival [balance_arrival $iterm]
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend srams $arrival } else { lappend flops $arrival }
    }
  }
  list $flops $srams
}

proc report_balance {block label} {
  lassign [top_arrivals $block] flops srams
  set flops [lsort -real $flops]
  set srams [lsort -real $srams]
  puts [format "clock balance %s: %d flops %.1f %.1f %.1f ps, SRAM pins %.1f to %.1f ps" $label \
    [llength $flops] [lindex $flops 0] [average $flops] [lindex $flops end] [lindex $srams 0] [lindex $srams end]]
  return $flops
}

# ENGINE INSERTION
# The engine's timing view gives the clock pin's insertion as
# min_clock_tree_path and max_clock_tree_path tables over the pin's slew,
# the earliest and the latest sink inside the engine. The view is read as
# text, because the timer does not hand these tables out.
proc view_insertion {lib_file cell_name slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^{}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)" $text cell_at]} {
    error "clock balance: no cell $cell_name in $lib_file"
  }
  set pin_at [string first {pin("clk")} $text [lindex $cell_at 0]]
  set pin_end [string first {pin(} $text [expr {$pin_at + 5}]]
  set body [string range $text $pin_at $pin_end]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $body]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $body -> template values]} {
      error "clock balance: no $kind on the clock pin in $lib_file"
    }
    set index [dict get $templates $template]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $result
}

set engine_view ""
foreach lib $::env(MACRO_LIBS) {
  if {![string match *.lib $lib]} continue
  set file [open $lib]
  set text [read $file]
  close $file
  if {[regexp "cell\\s*\\(\\s*\"?$engine_master\"?\\s*\\)" $text]} { set engine_view $lib }
}
if {$engine_view eq ""} { error "clock balance: no timing view of $engine_master in MACRO_LIBS" }

# TARGET
set balance_tolerance 10.0     ;# ps, a leaf or engine this far off the target is moved
set pad_buffers {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

estimate_parasitics -placement
set flops [report_balance $block before]
set target [median $flops]
puts [format "clock balance: target %.1f ps, the median flop" $target]

# LATE BRANCHES
# A tree buffer whose leaves come well after the target is either driven from
# the net above its driver, one buffer earlier, or, where it drives only other
# buffers, bypassed, its loads going onto its own input net, or made stronger,
# whichever misses least. The first two need that
# net to be driven by a buffer: leaves moved onto a clock gate's own output
# slowed the gate and every leaf behind it. A move stays only if it lowers the
# leaves' summed squared miss beyond the tolerance, since the extra load slows
# the other branches of that net. An ICG is never passed, so every flop keeps
# its gating.
proc leaf_miss {leaves target} {
  set miss 0.0
  foreach leaf $leaves {
    set error [expr {abs([balance_arrival [lindex $leaf 1 0]] - $target) - $::balance_tolerance}]
    if {$error > 0} { set miss [expr {$miss + $error * $error}] }
  }
  return $miss
}

proc buffer_driven {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [is_buffer [$driver getInst]]}
}

proc branch_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match ICG* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[balance_arrival $iterm] ne ""} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

set leaves [clock_leaves $block]
set late {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL"} continue
  if {[[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} continue
  set sinks [branch_sinks $inst]
  if {![llength $sinks] || [[[lindex $sinks 0] getInst] getMaster] eq [[ord::get_db] findMaster $engine_master]} continue
  set arrival [leaf_arrival $sinks]
  if {$arrival > $target + $balance_tolerance} { lappend late [list $arrival $inst] }
}
set miss [leaf_miss $leaves $target]
set moved 0
set bypassed 0
set resized 0
set stronger_buffers {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
foreach entry [lsort -real -decreasing -index 0 $late] {
  lassign $entry before inst
  set input [$inst findITerm A]
  set net [$input getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set choices {}
  if {[is_buffer [[$net getFirstOutput] getInst]]} {
    set upper [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    if {[buffer_driven $upper]} {
      move_loads [list $input] $upper
      lappend choices [list [leaf_miss $leaves $target] up $upper]
      move_loads [list $input] $net
    }
  }
  set only_buffers [expr {[llength $loads] > 0}]
  foreach iterm $loads { if {![is_buffer [$iterm getInst]]} { set only_buffers 0 } }
  if {$only_buffers && [buffer_driven $net]} {
    move_loads $loads $net
    lappend choices [list [leaf_miss $leaves $target] bypass $net]
    move_loads $loads $output
  }
  set master [$inst getMaster]
  foreach cell $stronger_buffers {
    set stronger [[ord::get_db] findMaster $cell]
    if {[$stronger getWidth] <= [$master getWidth]} continue
    $inst swapMaster $stronger
    estimate_parasitics -placement
    lappend choices [list [leaf_miss $leaves $target] resize $stronger]
    $inst swapMaster $master
    estimate_parasitics -placement
  }
  if {![llength $choices]} continue
  lassign [lindex [lsort -real -index 0 $choices] 0] trial how source
  if {$trial >= $miss} continue
  set miss $trial
  set name [$inst getName]
  if {$how eq "up"} {
    move_loads [list $input] $source
    incr moved
  } elseif {$how eq "resize"} {
    $inst swapMaster $source
    estimate_parasitics -placement
    incr resized
  } else {
    move_loads $loads $source
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
  }
  puts [format "%s: %s to %s, branch at %.1f ps" $name $how [$source getName] $before]
}
estimate_parasitics -placement
puts "clock balance: $moved late branches moved up, $bypassed buffers bypassed, $resized resized"

# GATE COPIES FOR LATE LEAVES
# A leaf that is still late behind a clock gate, such as an SRAM's own
# buffer, gets a copy of that gate of its own, placed at the leaf and driven
# from the ungated net nearby that misses least. Gates with far-flung flops
# otherwise leave whole branches 40 to 50 ps late, and moving or bypassing
# their buffers only slowed the branches beside them.
proc gate_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {![is_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc ungated_nets {block} {
  set root [[$block findBTerm clk] getNet]
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![is_buffer [$iterm getInst]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return [lrange $nets 1 end]
}

set gate_reach 150.0           ;# um, ungated drivers tried around the leaf
set gate_tries 16              ;# nearest of them, each a timing update
set copies 0
set sources [ungated_nets $block]
set macro_nets {}
foreach source $sources {
  foreach iterm [$source getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { dict set macro_nets $source 1 }
  }
}
foreach leaf [clock_leaves $block] {
  lassign $leaf inst sinks
  if {[leaf_arrival $sinks] <= $target + $balance_tolerance} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  set gate [gate_of $net]
  if {$gate eq ""} continue
  lassign [$input getAvgXY] -> x y
  set nearby {}
  foreach source $sources {
    if {[$source getFirstOutput] eq "NULL" || [dict exists $macro_nets $source]} continue
    lassign [[$source getFirstOutput] getAvgXY] -> source_x source_y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    if {$distance <= $gate_reach} { lappend nearby [list $distance $source] }
  }
  if {![llength $nearby]} {
    puts "[$inst getName]: no ungated net within $gate_reach um"
    continue
  }
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_leaf_[incr copies]]
  foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set gated [odb::dbNet_create $block [$copy getName]]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  move_loads [list $input] $gated
  set best [list $miss ""]
  foreach entry [lrange [lsort -real -index 0 $nearby] 0 $gate_tries-1] {
    set source [lindex $entry 1]
    [$copy findITerm CLK] connect $source
    estimate_parasitics -placement
    set trial [leaf_miss $leaves $target]
    if {$trial < [lindex $best 0]} { set best [list $trial $source] }
    [$copy findITerm CLK] disconnect
  }
  lassign $best trial source
  if {$source eq ""} {
    puts "[$inst getName]: no gate copy within $gate_reach um helps"
    move_loads [list $input] $net
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $gated
    incr copies -1
    continue
  }
  [$copy findITerm CLK] connect $source
  estimate_parasitics -placement
  set miss $trial
  puts [format "%s: gate copy %s from %s, %.1f ps" [$inst getName] [$copy getName] [$source getName] [leaf_arrival $sinks]]
}
puts "clock balance: $copies gate copies for late leaves"

# PADDING
# A pin that arrives early gets buffers in front of it, one at a time, each
# time the cell that lands nearest its aim, until another would overshoot.
# The pads stand by the pin's driver and are kept from later repairs.
set pad_count 0
set pad_names 0

proc add_pad {block iterm cell} {
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  set name clock_pad_[incr ::pad_names]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set pad_net [odb::dbNet_create $block $name]
  $pad_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $pad setPlacementStatus PLACED
  estimate_parasitics -placement
  return $pad
}

proc drop_pad {iterm pad} {
  set net [[$pad findITerm A] getNet]
  set pad_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

proc pad_pin {block iterm aim} {
  set arrival [balance_arrival $iterm]
  while {$aim - $arrival > $::balance_tolerance / 2} {
    set best ""
    foreach cell $::pad_buffers {
      set pad [add_pad $block $iterm $cell]
      set trial [balance_arrival $iterm]
      drop_pad $iterm $pad
      if {$best eq "" || abs($trial - $aim) < abs([lindex $best 1] - $aim)} { set best [list $cell $trial] }
    }
    lassign $best cell trial
    if {abs($trial - $aim) >= abs($arrival - $aim)} break
    set pad [add_pad $block $iterm $cell]
    set_dont_touch [get_cells [$pad getName]]
    set arrival [balance_arrival $iterm]
    incr ::pad_count
  }
  estimate_parasitics -placement
  return $arrival
}

# EARLY SRAMS
foreach leaf [clock_leaves $block] {
  lassign $leaf inst sinks
  set iterm [lindex $sinks 0]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set before [balance_arrival $iterm]
  if {$before >= $target - $balance_tolerance} continue
  set after [pad_pin $block $iterm $target]
  puts [format "%s: %.1f ps to %.1f ps" [[$iterm getInst] getName] $before $after]
}

# EARLY LEAVES
foreach leaf [clock_leaves $block] {
  lassign $leaf inst sinks
  set before [leaf_arrival $sinks]
  if {$before >= $target - $balance_tolerance || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} continue
  set input [$inst findITerm A]
  pad_pin $block $input [expr {[balance_arrival $input] + $target - $before}]
  puts [format "%s: %.1f ps to %.1f ps" [$inst getName] $before [leaf_arrival $sinks]]
}

# ENGINES
# Each engine is aimed so that the middle of its own insertion range, from
# its view at the slew that its pin sees, falls on the target.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} continue
  set iterm [$inst findITerm clk]
  set pin [sta::db_to_sta_pin $iterm]
  set slew [get_property $pin slew_max_rise]
  lassign [view_insertion $engine_view $engine_master $slew] earliest latest
  set insertion [expr {($earliest + $latest) / 2}]
  set before [balance_arrival $iterm]
  set after [pad_pin $block $iterm [expr {$target - $insertion}]]
  puts [format "%s: pin %.1f ps to %.1f ps, insertion %.1f to %.1f ps, sinks centred at %.1f ps" \
    [$inst getName] $before $after $earliest $latest [expr {$after + $insertion}]]
}
puts "clock balance: $pad_count pad buffers"

global_connect
detailed_placement
estimate_parasitics -placement
report_balance $block after

source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/3_place.odb
source flow/scenes.tcl
source $::env(KIT)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/report.tcl

# CLOCK GATE COPIES
# A gate with many flops is copied, one copy for each patch of about
# gate_fanout flops, so that every copy stands near its flops and deep in the
# tree. A single gate sits near the root, clocked well ahead of the flops, and
# its enable then has that much less of the period. The gates are also taken
# in SLVT, whose setup to the clock edge is about half the RVT gate's (34
# against 60 ps at SS).
set copies_made 0
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set fast [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
  if {$fast ne "NULL"} { $inst swapMaster $fast }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set copies [expr {int(ceil([llength $sinks] / double($gate_fanout)))}]
  if {$copies < 2} continue
  set columns [expr {int(ceil(sqrt($copies)))}]
  set rows [expr {int(ceil(double($copies) / $columns))}]
  set groups {}
  set sinks [lsort -integer -index 0 $sinks]
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lrange $sinks [expr {$column * [llength $sinks] / $columns}] [expr {($column + 1) * [llength $sinks] / $columns - 1}]]
    set strip [lsort -integer -index 1 $strip]
    for {set row 0} {$row < $rows} {incr row} {
      lappend groups [lrange $strip [expr {$row * [llength $strip] / $rows}] [expr {($row + 1) * [llength $strip] / $rows - 1}]]
    }
  }
  foreach group [lrange $groups 1 end] {
    incr copies_made
    set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$copies_made]
    foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block [$inst getName]_$copies_made]
    [$gate findITerm GCLK] connect $net
    dict lappend gated_nets [[$inst findITerm GCLK] getNet] $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $gate setPlacementStatus PLACED
  }
}
puts "clock gate copies: $copies_made"

# SRAM CLOCK GATES
# The smallest gate cannot drive an SRAM's 25 fF clock pin within the slew
# limit (200 ps at SS), so each SRAM gate is made a large one that drives the
# pin itself, beside it. The pins lie at the far end of the macros, 45 um from
# the nearest tree net, and a gate hung on that wire straight from the tree
# read 83 ps of clock slew at SS. So a driver buffer at the mouth of the
# macro's channel drives the gate, and only the driver's input meets the
# tree. That input is kept off the clock until the tree is built and is hung
# on the tree after that (SRAM GATE TAPS). In a trial with the gates left on,
# the tree builder balanced each SRAM pin through its gate only to within
# 20 ps, and deepened the whole tree by a level to reach the far gates early
# enough.
set gates {}
foreach gated [gated_srams $block] {
  lassign $gated gate buffer pin
  if {$buffer ne ""} continue
  lassign [$pin getAvgXY] found x y
  set macro [[$pin getInst] getBBox]
  set mouth [expr {abs($y - [$macro yMin]) < abs($y - [$macro yMax]) ? [$macro yMax] + $dbu : [$macro yMin] - $dbu}]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell $sram_driver_buffer \
    -load_pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($mouth) / $dbu}]] -buffer_name sram_gate_driver -net_name sram_gate_clock]]
  foreach net [list [[$gate findITerm GCLK] getNet] [[$gate findITerm CLK] getNet]] { $net setSigType CLOCK }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$driver findITerm A] disconnect
  lappend gates [list $gate $pin $driver]
}
puts "SRAM clock gates: [llength $gates]"
global_connect
detailed_placement

# CLOCK TREE
# Clock wires are estimated on M5, where the tree will be routed, in place of
# the kit's far more resistive average. SRAM and register file clock pins stay
# on the clock as sinks of the balanced tree. Their views give no insertion
# delay (no max_clock_tree_path), so they are balanced at the pin, while a
# hardened block is balanced on its view's delay.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew

# TIMING WITH THE TREE
# The constraints are read again, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# TREE REPAIR
repair_clock_tree -max_skew $clock_skew

# LEVEL'S OWN BALANCING
if {[file exists flow/$design/clock_balance.tcl]} {
  source flow/$design/clock_balance.tcl
}

# SRAM GATE TAPS
# Each driver is hung on the net of the ungated tree that lands its SRAM pin
# nearest the flops' mean at SS and FF alike. Driver and gate slow down 1.7
# to 2 times from FF to SS, the tree's nets 1.5 times and wire hardly at all,
# so no arrival at SS alone picks the net, and the smaller the cells' share
# of the lead, the closer both corners come. Only nets of buffers within
# reach are taken, since leaf nets come too late. Each net is ranked by the
# best miss that a coarse table of cells gives on it, and the best few are
# tried in place, with the sizes and threshold voltages of gate and driver
# chosen for each. The taps load the tree, so all gates are hung twice, the
# second time against the new mean.
set sram_drivers [lmap gated $gates { lindex $gated 2 }]

proc tree_nets {block} {
  set nets {}
  set queue [list [[$block findBTerm [get_name [lindex [all_clocks] 0]]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set other_loads 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {$inst in $::sram_drivers} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        incr other_loads
      }
    }
    if {[$net getFirstOutput] ne "NULL" && !$other_loads} { lappend nets $net }
  }
  return $nets
}

proc pin_miss {pin} {
  expr {max(abs([late_arrival $pin func_slow] - $::target_slow), abs([late_arrival $pin func_fast] - $::target_fast))}
}

proc slew_ok {} {
  lassign $::gated gate pin
  set pins [list [sta::db_to_sta_pin $pin] [sta::db_to_sta_pin [$gate findITerm CLK]]]
  expr {[tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]] <= $::sram_clock_slew}
}

# Best master of one cell, the other kept. A choice that leaves the SRAM
# pin or the gate's clock pin over the slew aim is not taken.
proc best_master {inst masters} {
  set pin [sta::db_to_sta_pin [lindex $::gated 1]]
  set best [list 1e9 [$inst getMaster]]
  foreach master $masters {
    $inst swapMaster $master
    if {![slew_ok]} continue
    set miss [pin_miss $pin]
    if {$miss < [lindex $best 0]} { set best [list $miss $master] }
  }
  $inst swapMaster [lindex $best 1]
  return [lindex $best 0]
}

# The gate, then the driver, and the gate again if the driver changed
proc best_cells {gate_masters driver_masters} {
  lassign $::gated gate pin driver
  foreach round {1 2} {
    set driver_was [$driver getMaster]
    best_master $gate $gate_masters
    set miss [best_master $driver $driver_masters]
    if {[$driver getMaster] eq $driver_was} break
  }
  return $miss
}

# Delay from the driver's input to the SRAM pin at SS and FF for a coarse
# set of cells, so that each net is ranked with one timing update.
proc cell_delays {} {
  lassign $::gated gate pin driver
  set pin [sta::db_to_sta_pin $pin]
  set input [sta::db_to_sta_pin [$driver findITerm A]]
  set delays {}
  foreach driver_master $::sram_driver_masters {
    if {![regexp {^BUFx(4f|6f)_ASAP7_75t_SL$} [$driver_master getName]]} continue
    $driver swapMaster $driver_master
    foreach gate_master $::sram_gate_masters {
      $gate swapMaster $gate_master
      if {![slew_ok]} continue
      lappend delays [list [expr {[late_arrival $pin func_slow] - [late_arrival $input func_slow]}] \
        [expr {[late_arrival $pin func_fast] - [late_arrival $input func_fast]}]]
    }
  }
  return $delays
}

proc predicted_miss {delays} {
  set input [sta::db_to_sta_pin [[lindex $::gated 2] findITerm A]]
  set slow [late_arrival $input func_slow]
  set fast [late_arrival $input func_fast]
  set best 1e9
  foreach delay $delays {
    lassign $delay slow_delay fast_delay
    set best [expr {min($best, max(abs($slow + $slow_delay - $::target_slow), abs($fast + $fast_delay - $::target_fast)))}]
  }
  return $best
}

proc hang {net} {
  set input [[lindex $::gated 2] findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  estimate_parasitics -placement
}

# Distance from the driver to the nearest other pin of a net
proc reach {net} {
  lassign [[[lindex $::gated 2] findITerm A] getAvgXY] found x y
  set nearest 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $::sram_drivers} continue
    lassign [$iterm getAvgXY] found net_x net_y
    set nearest [expr {min($nearest, abs($net_x - $x) + abs($net_y - $y))}]
  }
  expr {$nearest / double($::dbu)}
}

set sram_gate_masters {}
set sram_driver_masters {}
foreach flavour {R L SL} {
  foreach cell $sram_gate_cells { lappend sram_gate_masters [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] }
  foreach size $sram_driver_sizes { lappend sram_driver_masters [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour] }
}
set flop_pins [flop_clock_pins]
set nets [tree_nets $block]
set taps [open $out_dir/4_cts_sram_taps.txt w]
foreach pass {1 2} {
  if {![llength $gates]} break
  set target_slow [flop_mean $flop_pins func_slow]
  set target_fast [flop_mean $flop_pins func_fast]
  puts $taps [format "pass %d, flops' mean late arrival %.1f ps SS, %.1f ps FF" $pass $target_slow $target_fast]
  foreach gated $gates {
    lassign $gated gate pin driver
    foreach cell [list $gate $driver] { $cell setDoNotTouch 0 }
    set nearby [lsort -real -index 0 [lmap net $nets { list [reach $net] $net }]]
    if {[lindex $nearby 0 0] > $sram_gate_reach} { error "cts: no tree net within $sram_gate_reach um of [$driver getName]" }
    if {[[$driver findITerm A] getNet] eq "NULL"} { hang [lindex $nearby 0 1] }
    set delays [cell_delays]
    set ranked {}
    foreach entry $nearby {
      lassign $entry distance net
      if {$distance > $sram_gate_reach} break
      hang $net
      lappend ranked [list [predicted_miss $delays] $net $distance]
    }
    set best {1e9}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 $sram_gate_tries-1] {
      lassign $entry predicted net distance
      hang $net
      set miss [best_cells $sram_gate_masters $sram_driver_masters]
      if {$miss < [lindex $best 0]} { set best [list $miss $net $distance] }
    }
    if {[lindex $best 0] == 1e9} { error "cts: no tree net within $sram_gate_reach um keeps [$gate getName] within the slew aim" }
    lassign $best miss net distance
    hang $net
    best_cells $sram_gate_masters $sram_driver_masters
    foreach cell [list $gate $driver] { $cell setDoNotTouch 1 }
    set sta_pin [sta::db_to_sta_pin $pin]
    puts $taps [format "%-50s on %-20s %5.1f um  %-18s %-22s SS %6.1f  FF %6.1f  slew %4.1f %4.1f ps" \
      [[$pin getInst] getName] [$net getName] $distance [[$driver getMaster] getName] [[$gate getMaster] getName] \
      [late_arrival $sta_pin func_slow] [late_arrival $sta_pin func_fast] \
      [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] slew_max_rise] [get_property $sta_pin slew_max_rise]]
  }
}
if {[llength $gates]} {
  puts $taps [format "flops' mean late arrival with the taps: %.1f ps SS, %.1f ps FF" \
    [flop_mean $flop_pins func_slow] [flop_mean $flop_pins func_fast]]
  puts $taps [format "worst enable slack at the SRAM gates, SS: %.1f ps" [sram_enable_slack $gates]]
}
close $taps

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# HOLD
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

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM PINS AFTER PLACEMENT
# Legalizing moves the new cells a little, so their threshold voltages are
# chosen once more where they stand. The outlines stay.
proc flavours {master} {
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem
  lmap flavour {R L SL} { [ord::get_db] findMaster $stem$flavour }
}

if {[llength $gates]} {
  set target_slow [flop_mean $flop_pins func_slow]
  set target_fast [flop_mean $flop_pins func_fast]
  foreach gated $gates {
    lassign $gated gate pin driver
    foreach cell [list $gate $driver] { $cell setDoNotTouch 0 }
    best_cells [flavours [$gate getMaster]] [flavours [$driver getMaster]]
    foreach cell [list $gate $driver] { $cell setDoNotTouch 1 }
  }
}

source flow/rename_clashes.tcl

report_stage 4_cts [list hold_cells $hold_cells hold_area_um2 [format %.1f $hold_area]]

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

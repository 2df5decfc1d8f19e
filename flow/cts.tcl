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
global_connect
detailed_placement
puts "clock gate copies: $copies_made"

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
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr hold_cells
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/rename_clashes.tcl

source flow/report.tcl
report_stage 4_cts [list hold_cells $hold_cells hold_area_um2 [format %.1f $hold_area]]

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

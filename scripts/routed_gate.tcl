# Counts what a routed layout must not have: unrouted signal nets, supply pins
# on no net, and macros unplaced, outside the die or overlapping.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# UNROUTED SIGNAL NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net isSpecial]} continue
  set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$ends < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} { puts "unrouted: [$net getName]" }
  }
}

# SUPPLY PINS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} continue
    incr floating
    if {$floating <= 10} { puts "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]" }
  }
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  if {$status ni {PLACED FIRM FIXED LOCKED COVER} || !$inside} {
    incr illegal
    puts "illegal macro: [$inst getName] $status"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr illegal
      puts "overlapping macros: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}

set out [open $::env(RESULT) w]
puts $out "unrouted_nets $unrouted"
puts $out "floating_supply_pins $floating"
puts $out "illegal_macros $illegal"
puts $out "macros [llength $macros]"
close $out
puts "unrouted_nets $unrouted floating_supply_pins $floating illegal_macros $illegal macros [llength $macros]"

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# WALK FROM THE CLOCK PORT
# Buffers, inverters and clock gates are stages of the tree; every other input
# on a clock net is a sink. A sink's level is the count of stages above it.
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL"} { error "clock_tree: no port $::env(CLOCK_PORT)" }
set stages {}
set sinks {}
set queue [list [list [$port getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    if {[regexp {^(BUF|INV|ICG|HB)} $master] && $output ne ""} {
      dict incr stages $master
      lappend queue [list $output [expr {$level + 1}]]
    } else {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
      dict lappend sinks $kind $level
    }
  }
}

set out [open $::env(OUT_FILE) w]
foreach master [lsort [dict keys $stages]] { puts $out "stage $master [dict get $stages $master]" }
foreach kind [lsort [dict keys $sinks]] {
  set levels [dict get $sinks $kind]
  puts $out "sinks $kind [llength $levels] levels [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels]"
}
close $out

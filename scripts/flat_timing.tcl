# INPUTS
# Every file must be there. Without a SPEF the timer would quietly fall back
# to wire-load-free nets, so a missing one stops the run.
foreach name {MODE CORNER SDC_FILE TOP_NETLIST TOP_SPEF ENGINE_NETLIST ENGINE_SPEF LEFS LIBS OUT_DIR TOP_TREE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing: $name is not set" }
}
foreach path [concat $::env(SDC_FILE) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF) \
                $::env(LEFS) $::env(LIBS)] {
  if {![file isfile $path]} { error "flat_timing: missing $path" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set label ${mode}_$corner
file mkdir $out_dir

# LIBRARIES
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

# DESIGN
# The hierarchy is kept, so that each engine's SPEF can be read under its
# instance and its port nets joined to the top's.
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier nlf_top
set engines [lsort [lmap cell [get_cells -filter "is_hierarchical && ref_name =~ nlf_engine*" *] { get_full_name $cell }]]
if {[llength $engines] != 4} { error "flat_timing: found engines {$engines}, not four" }

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach engine $engines { read_spef -path $engine $::env(ENGINE_SPEF) }

source [file join [file dirname [info script]] annotation.tcl]
check_annotation flat_timing

# CONSTRAINTS
# Until the top has a clock tree, its clock is ideal. Each engine then gets
# a clock of the same waveform at its tree root, so that its own tree is
# still timed, as the engine views give it to a placed top. The root takes
# the slew that the engine's own constraints give its clock pin, since the
# top's unbuffered clock net would give nanoseconds.
set root_slew 25.0             ;# ps, a BUFx2 driving cell at the engine pin
set ::clock_tree_built $::env(TOP_TREE)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set clock [get_clocks clk]
  set period [get_property $clock period]
  foreach engine $engines {
    set root [get_pins -of_objects [get_nets $engine/clk] -filter "direction == input"]
    set name clk_[string map {u_ ""} $engine]
    create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2.0}]] $root
    set_clock_uncertainty -setup 22 [get_clocks $name]
    set_clock_uncertainty -hold 10 [get_clocks $name]
    set_propagated_clock [get_clocks $name]
    set_assigned_transition $root_slew $root
  }
}

# SLACK
set record [open $out_dir/${label}_record.txt w]
puts $record "mode $mode"
puts $record "corner $corner"
puts $record "top_tree $::clock_tree_built"
foreach {check side} {setup max hold min} {
  puts $record [format "%s_wns_ps %.1f" $check [worst_slack -$side]]
  puts $record [format "%s_tns_ps %.1f" $check [total_negative_slack -$side]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/${label}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/${label}_hold.rpt

# PATHS BY LEVEL
# Worst slack of the paths that stay inside one engine, stay in the top, or
# cross the engine border, by start and end point.
proc level {pin} {
  set name [get_full_name $pin]
  foreach engine $::engines { if {[string match $engine/* $name]} { return $engine } }
  return top
}
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    set start [level [get_property $end startpoint]]
    set finish [level [get_property $end endpoint]]
    set kind [expr {$start eq $finish ? ($start eq "top" ? "top" : "engine") : "border"}]
    set slack [get_property $end slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
  }
  foreach kind {engine top border} {
    set value [expr {[dict exists $worst $kind] ? [format %.1f [dict get $worst $kind]] : "none_below_200"}]
    puts $record "[expr {$side eq "max" ? "setup" : "hold"}]_${kind}_wns_ps $value"
  }
}

# BORDER PATHS
# For each engine port group, the worst path through its pins. The border
# sits on the net between the last point on one side and the first on the
# other, and the arrival there is taken at the engine's own pin of that net.
set groups {}
foreach pin [get_pins [lindex $engines 0]/*] {
  set port [lindex [split [get_full_name $pin] /] end]
  regsub {\[[0-9]+\]$} $port {} group
  if {$group eq "clk"} continue
  dict set groups $group [get_property $pin direction]
}
set table [open $out_dir/${label}_border.csv w]
puts $table "engine,group,direction,check,slack_ps,border_arrival_ps,startpoint,endpoint"
set worst_border {}
foreach engine $engines {
  dict for {group direction} $groups {
    set pins [get_pins -quiet [list $engine/$group $engine/$group\[*\]]]
    if {![llength $pins]} { error "flat_timing: no pins in $engine/$group" }
    foreach {check side} {setup max hold min} {
      if {$corner ne "SS" && $check eq "setup"} continue
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $table "$engine,$group,$direction,$check,,,,"
        continue
      }
      set end [lindex $ends 0]
      set border ""
      set was_inside [expr {$direction eq "output"}]
      foreach point [get_property $end points] {
        set inside [string match $engine/* [get_full_name [get_property $point pin]]]
        if {$direction eq "input" && $inside && !$was_inside} {
          set border [format %.1f [get_property $point arrival]]
          break
        }
        if {$direction eq "output" && $inside} { set border [format %.1f [get_property $point arrival]] }
        if {$direction eq "output" && !$inside && $border ne ""} break
        set was_inside $inside
      }
      set slack [get_property $end slack]
      puts $table [format "%s,%s,%s,%s,%.1f,%s,%s,%s" $engine $group $direction $check $slack $border \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      lappend worst_border [list $slack $check $engine $group]
    }
  }
}
close $table

# Five worst border paths of each check
set report [open $out_dir/${label}_border.rpt w]
foreach check {setup hold} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set listed 0
  foreach entry [lsort -real -index 0 $worst_border] {
    lassign $entry slack kind engine group
    if {$kind ne $check || $listed == 5} continue
    incr listed
    puts $report "== $check $engine $group"
    set pins [get_pins -quiet [list $engine/$group $engine/$group\[*\]]]
    with_output_to_variable text { report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1 }
    puts $report $text
  }
}
close $report
close $record

# CLOCK ARRIVAL
if {$mode eq "func"} {
  set arrival_file $out_dir/clock_$corner.csv
  source [file join [file dirname [info script]] clock_arrival.tcl]
}

source $::env(SETTINGS)
source flow/load.tcl
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out_dir/$stage.spef"}]
foreach path [list $out_dir/$stage.odb $spef] {
  if {![file isfile $path]} { error "clock_sinks: missing $path" }
}

read_db $out_dir/$stage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(KIT)/setRC.tcl
foreach scene $scenes { read_spef -corner $scene $spef }

# CLOCK SINKS
# Late arrival of the rising edge at every flop and SRAM clock pin of clk,
# derates included, as in the flat clock arrival table.
set clock [get_clocks clk]
set flops {}
set srams {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || ([info exists engine_master] && $master eq $engine_master)} continue
  if {$master in $sram_masters} { lappend srams $pin } else { lappend flops $pin }
}
if {[llength $srams] == 0 || [llength $flops] == 0} { error "clock_sinks: no SRAM or no flop clock pins on clk" }

proc late_arrivals {pins scene} {
  set head "(clk ^) r "
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock_sinks: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $late
  }
  return $arrivals
}

set output [open $out_dir/${stage}_clock_sinks.txt w]
puts $output [format "%-6s %9s %9s %9s %9s %9s %9s %9s" scene insertion flop_min flop_mean flop_max sram_min sram_max skew]
foreach scene {func_slow func_fast} {
  set flop_late [lsort -real [late_arrivals $flops $scene]]
  dict set sram_arrivals $scene [late_arrivals $srams $scene]
  set sram_late [lsort -real [dict get $sram_arrivals $scene]]
  set mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
  set all [lsort -real [concat $flop_late $sram_late]]
  puts $output [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $scene [lindex $all end] \
    [lindex $flop_late 0] $mean [lindex $flop_late end] [lindex $sram_late 0] [lindex $sram_late end] \
    [expr {[lindex $all end] - [lindex $all 0]}]]
}
puts $output ""

# SRAM PINS
foreach pin $srams slow [dict get $sram_arrivals func_slow] fast [dict get $sram_arrivals func_fast] {
  puts $output [format "%-60s %7.1f %7.1f" [get_full_name $pin] $slow $fast]
}
puts $output ""

# HOLD AND SETUP
foreach scene $scenes {
  puts $output [format "%-11s setup %8.1f hold %6.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
foreach scene {func_fast shift_fast} {
  set near 0
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 10] {
    incr near
  }
  puts $output "$scene endpoints with hold slack under 10 ps: $near"
}
close $output
set output [open $out_dir/${stage}_clock_sinks.txt]
puts [read $output]
close $output

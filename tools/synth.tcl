set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set threads   $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF).
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
foreach lef $::env(KIT_LEFS) { read_lef $lef }
set_dont_use $::env(DONT_USE)
set_tie_cells -low $::env(TIE_LOW) -high $::env(TIE_HIGH) -per_port
set_thread_count $threads

# SOURCES
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set read_args [list -top $design]
foreach box $blackboxes { lappend read_args -blackbox $box }
read_rtl {*}$read_args {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the source keeps its own flop, in its own polarity, so that
# the RTL checks and the equivalence check pair them by name, and the scan swap
# finds one plain flop for each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt

# RECORD
set cells {}
set macros {}
set boxes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $blackboxes} {
    lappend boxes $cell
  } elseif {[get_property $cell is_macro]} {
    lappend macros $cell
  } else {
    lappend cells $cell
  }
}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ni $blackboxes && ![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} { incr flops }
}
set area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} { incr by_vt($vt) }
}
set macro_area 0.0
foreach cell $macros { set macro_area [expr {$macro_area + [get_property $cell area]}] }
set record [open $out_dir/synth_record.txt w]
puts $record "design $design"
puts $record "cells [llength $cells]"
puts $record "flops $flops"
puts $record "macros [llength $macros]"
puts $record "blackboxes [llength $boxes]"
puts $record [format "cell_area_um2 %.1f" $area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record "cells_rvt $by_vt(R)"
puts $record "cells_lvt $by_vt(L)"
puts $record "cells_slvt $by_vt(SL)"
puts $record [format "ideal_clock_slack_ps %.1f" [worst_slack -max]]
close $record

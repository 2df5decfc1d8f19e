# STAGE REPORTS
# Each stage from the clock tree on writes its paths, clocks and limits, and a
# record of the figures by scene.
proc report_stage {stage {extra {}}} {
  global block dbu design out_dir scenes

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set record [open $out_dir/${stage}_record.txt w]
  puts $record "design $design"
  puts $record "cells $cells"
  puts $record [format "cell_area_um2 %.1f" $cell_area]
  puts $record [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $record [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  foreach scene $scenes {
    puts $record [format "%s_setup_wns_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $record [format "%s_setup_tns_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $record [format "%s_hold_wns_ps %.1f" $scene [worst_slack -min -scene $scene]]
    puts $record [format "%s_hold_tns_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
  }
  dict for {key value} $extra { puts $record "$key $value" }

  # Clock arrival at every register and SRAM clock pin of the main clock,
  # midway between its early and late arrival, so the derates drop out. The
  # table lists the macros, hardened blocks too, whose own tree comes on top.
  set table [open $out_dir/${stage}_arrival.txt w]
  puts $table "scene pin arrival_ps"
  set clock [lindex [all_clocks] 0]
  set head "([get_name $clock] ^) r "
  foreach scene {func_slow func_fast} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      set arrival [expr {($early + $late) / 2}]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock]} { puts $table [format "%s %s %.1f" $scene [get_full_name $pin] $arrival] }
      if {![$master isBlock] || [$master getName] in $::sram_masters} { lappend arrivals $arrival }
    }
    set arrivals [lsort -real $arrivals]
    puts $record [format "%s_clock_arrival_ps %.1f %.1f" $scene [lindex $arrivals 0] [lindex $arrivals end]]
    puts $record [format "%s_clock_skew_ps %.1f" $scene [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  close $table
  close $record

  set report [open $out_dir/${stage}_clock.rpt w]
  foreach scene $scenes {
    puts $report "== $scene"
    with_output_to_variable text { report_clock_latency -scenes $scene -digits 1 }
    puts $report $text
    with_output_to_variable text { report_clock_skew -scenes $scene -digits 1 }
    puts $report $text
  }
  close $report

  foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out_dir/${stage}_${scene}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $out_dir/${stage}_${scene}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_drv.rpt
}

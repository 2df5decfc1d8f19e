# CLOCK ARRIVALS
# Late arrival of the rising edge of the main clock, derates included, in one
# scene. The flops' mean of these is the aim of every SRAM clock pin.
proc late_arrival {pin scene} {
  set head "([get_name [lindex [all_clocks] 0]] ^) r "
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock [lindex [all_clocks] 0] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc flop_mean {pins scene} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [late_arrival $pin $scene]}] }
  expr {$sum / [llength $pins]}
}

# PLAIN GATE CELLS
# The only cells for a register gate of the RTL, or the tree builder's copy
# of one, when a stage sizes it. Sign-off's comparison with the RTL, run on
# run 19's netlist with only a copy's cell changed, matched the copy as an
# ICGx1 or an ICGx5, and left it and the SRAM pins behind it unmatched as an
# ICGx6p67DC.
set plain_gate_cells {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# SRAM CLOCK GATES
# Each gated SRAM as {gate buffer pin}: a clock gate that drives an SRAM's
# clock pin alone, itself (buffer empty) or through a buffer of its own.
proc input_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc gated_srams {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [input_loads $net]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set buffer ""
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffer [$load getInst]
      set after [input_loads [[$buffer findITerm Y] getNet]]
      if {[llength $after] != 1} continue
      set load [lindex $after 0]
    }
    if {[[[$load getInst] getMaster] getName] ni $::sram_masters} continue
    lappend found [list $inst $buffer $load]
  }
  return $found
}

# Worst setup slack of the enables at the SRAM gates, the kit's clock gating
# check, at SS.
proc sram_enable_slack {gates} {
  set pins [lmap gated $gates { sta::db_to_sta_pin [[lindex $gated 0] findITerm ENA] }]
  set slack 1e6
  foreach path [find_timing_paths -to $pins -path_delay max -scenes func_slow -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

# HOLD BUFFERS
# The Makefile's HOLD_BUFFER_NAME, which the hold buffer check reads too.
proc hold_buffer {inst} {
  regexp "^(?:$::env(HOLD_BUFFER_NAME))\$" [$inst getName]
}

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
    set flop_late {}
    set sram_late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
      with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      set arrival [expr {($early + $late) / 2}]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock]} { puts $table [format "%s %s %.1f" $scene [get_full_name $pin] $arrival] }
      if {![$master isBlock] || [$master getName] in $::sram_masters} { lappend arrivals $arrival }
      if {![$master isBlock]} { lappend flop_late $late }
      if {[$master getName] in $::sram_masters} { lappend sram_late $late }
    }
    set arrivals [lsort -real $arrivals]
    puts $record [format "%s_clock_arrival_ps %.1f %.1f" $scene [lindex $arrivals 0] [lindex $arrivals end]]
    puts $record [format "%s_clock_skew_ps %.1f" $scene [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

    # SRAM clock pins against the flops' mean late arrival
    set mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
    set offsets [lsort -real [lmap late $sram_late { expr {$late - $mean} }]]
    puts $record [format "%s_sram_offset_ps %.1f %.1f" $scene [lindex $offsets 0] [lindex $offsets end]]
  }
  set gates [gated_srams $block]
  if {[llength $gates]} {
    puts $record "sram_gates [llength $gates]"
    puts $record [format "sram_enable_slack_ps %.1f" [sram_enable_slack $gates]]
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

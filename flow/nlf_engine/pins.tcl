# PORT PINS
# Every pin is on the spine-facing edge. The clock pin sits at the inner end,
# next to the channel where the top branches its clock, and the weight bus
# fills the stretch beside it under the station copies.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set inner_end $die_width

place_pin -pin_name clk -layer [lindex $pin_layers end] -location [list [expr {$inner_end - $clock_inset}] 0] \
  -force_to_die_boundary

set weight_names {}
set other_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[string match $weight_pins $name]} { lappend weight_names $name } else { lappend other_names $name }
}
set weight_start [expr {$inner_end - $weight_span}]
set_io_pin_constraint -pin_names $weight_names -region $pin_edge:$weight_start-[expr {$inner_end - 2 * $clock_inset}]
set_io_pin_constraint -pin_names $other_names -region $pin_edge:0-$weight_start
place_pins -hor_layers M4 -ver_layers $pin_layers -exclude left:* -exclude right:* -exclude top:*

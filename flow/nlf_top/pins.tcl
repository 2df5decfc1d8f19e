# PORT PINS
# The clock sits at the centre of the south channel and the ring on the north
# edge over the west strip, where the ring node sits. The west input takes the
# west edge above the west-strip macros and the east output the east edge
# beside the spine, so that both port registers can stand at their pins. Resets
# and scan take the rest of the south edge.
set clock_x [expr {($channel_left + $channel_right) / 2}]
place_pin -pin_name clk -layer $vertical_pin_layer -location [list $clock_x 0] -force_to_die_boundary

set west_names {}
set east_names {}
set ring_names {}
set south_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[string match $west_pins $name]} {
    lappend west_names $name
  } elseif {[string match $east_pins $name]} {
    lappend east_names $name
  } elseif {[string match $ring_pins $name]} {
    lappend ring_names $name
  } else {
    lappend south_names $name
  }
}
set west_macro_top $margin_y
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] < round($west_edge * $dbu)} {
    set west_macro_top [expr {max($west_macro_top, double([$box yMax]) / $dbu)}]
  }
}
set west_port_bottom [expr {$west_macro_top + 2 * $macro_halo}]
set west_port_top [expr {$die_height - $margin_y}]
set_io_pin_constraint -pin_names $west_names -region left:$west_port_bottom-$west_port_top
set_io_pin_constraint -pin_names $east_names -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $ring_names -region top:$margin_x-$west_edge
set_io_pin_constraint -pin_names $south_names -region bottom:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

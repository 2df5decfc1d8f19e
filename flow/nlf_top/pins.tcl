# PORT PINS
# West input on the west edge, east output on the east edge, the ring on the
# north edge over the west strip where the ring node sits, and the clock at
# the centre of the south channel. Resets and scan take the rest of the south
# edge.
set clock_x [expr {($channel_left + $channel_right) / 2}]
place_pin -pin_name clk -layer $vertical_pin_layer -location [list $clock_x 0] -pin_size {0.024 0.192}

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
set_io_pin_constraint -pin_names $west_names -region left:*
set_io_pin_constraint -pin_names $east_names -region right:*
set_io_pin_constraint -pin_names $ring_names -region top:$margin_x-$west_edge
set_io_pin_constraint -pin_names $south_names -region bottom:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

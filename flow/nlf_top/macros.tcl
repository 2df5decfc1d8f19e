proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# The SRAM pins are on M4 at whole track pitches from the macro origin, so
# every SRAM stands on the M4 track grid.
proc on_grid {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step) * $step}
}

# ENGINES
# Engine Q filters quadrant Q (0 top left, 1 top right, 2 bottom left,
# 3 bottom right). The orientations turn every spine-facing edge to the spine
# and every clock pin to the channel. The engine pins lie on the engine's own
# M3 tracks, so each engine moves right by less than a track to put them on
# the top's tracks, which a mirrored engine needs from another origin. The
# channels are measured between the placed engines.
foreach inst [instances_of $block $engine_master] {
  regexp {([0-3])$} [$inst getName] -> quadrant
  set orientation [lindex $engine_orientations $quadrant]
  set origin [expr {$orientation in {MY R180} ? 2 * $m3_offset - $engine_width : 0.0}]
  set x [on_grid [expr {$quadrant % 2 ? $channel_right : $west_edge}] $origin $m3_pitch]
  set y [expr {$quadrant < 2 ? $spine_top : $margin_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if {$quadrant == 0} { set channel_left [expr {$x + $engine_width}] }
  if {$quadrant == 1} { set channel_right $x }
}

# WEIGHT SETS
# Four weight SRAMs stand upright in the west part of the spine, in mirrored
# pairs whose pins face a common channel.
set weight [$db findMaster $weight_master]
set weight_width [expr {double([$weight getWidth]) / $dbu}]
set weight_height [expr {double([$weight getHeight]) / $dbu}]
set y [on_grid [expr {$spine_bottom + ($spine_height - $weight_height) / 2}] 0 $m4_pitch]
set x [expr {$west_edge + $macro_halo}]
foreach {left right} [instances_of $block $weight_master] {
  set x [on_grid $x $margin_x $site_width]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation [lindex $weight_orientations 0] -exact
  set x [on_grid [expr {$x + $weight_width + $weight_channel}] $margin_x $site_width]
  place_macro -macro_name [$right getName] -location [list $x $y] -orientation [lindex $weight_orientations 1] -exact
  set x [expr {$x + $weight_width + 2 * $macro_halo}]
}

# LINE STORE
# The three line-store SRAMs stand upright side by side in the south of the
# west strip, pins east, with a channel in front of each.
set line [$db findMaster $line_master]
set line_width [expr {double([$line getWidth]) / $dbu}]
set line_height [expr {double([$line getHeight]) / $dbu}]
set x [expr {$margin_x + $macro_halo}]
set y [expr {$margin_y + $macro_halo}]
foreach inst [instances_of $block $line_master] {
  set x [on_grid $x $margin_x $site_width]
  place_macro -macro_name [$inst getName] -location [list $x [on_grid $y 0 $m4_pitch]] -orientation $line_orientation -exact
  set x [expr {$x + $line_width + $line_channel}]
}

# LEFT-HALO STORE
# Above the line store, pins east, beside the distributor.
set x [on_grid [expr {$margin_x + $macro_halo}] $margin_x $site_width]
set y [on_grid [expr {$margin_y + $line_height + 3 * $macro_halo}] 0 $m4_pitch]
foreach inst [instances_of $block $halo_master] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $line_orientation -exact
}

foreach master [list $weight_master $line_master $halo_master] {
  foreach inst [instances_of $block $master] { $inst setPlacementStatus FIRM }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# The channels between the west and east engines are plain wiring: the clock
# trunk, resets and scan run there unbuffered. Their row pieces and end caps
# are removed and a placement blockage covers them.
foreach {bottom top} [list $margin_y $spine_bottom $spine_top [expr {$die_height - $margin_y}]] {
  set box [list [expr {round($channel_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [expr {round($top * $dbu)}]]
  lassign $box left lower right upper
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $left && [$row_box xMax] <= $right && [$row_box yMin] >= $lower && [$row_box yMax] <= $upper} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getName] ne $tap_cell} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= $left && [$inst_box xMax] <= $right && [$inst_box yMin] >= $lower && [$inst_box yMax] <= $upper} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBlockage_create $block {*}$box
}

# SRAM ROW
# The ten SRAMs stand upright along the edge away from the spine, in mirrored
# pairs whose pin edges face a common channel. The logic below them reads the
# pins through the channel mouths.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [list [$inst getName] $inst] }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != 2 * $sram_pairs} {
  error "expected [expr {2 * $sram_pairs}] instances of $sram_master, found [llength $srams]"
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
# The SRAM pins are on M4 at whole track pitches from the macro origin, so the
# row stands on the M4 track grid rather than on a row boundary.
set sram_y [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]
set x [expr {$core_left + $sram_pair_gap}]
foreach {left right} $srams {
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$left getName] -location [list $x $sram_y] -orientation [lindex $sram_orientations 0] -exact
  set x [expr {$x + $sram_width + $sram_channel}]
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$right getName] -location [list $x $sram_y] -orientation [lindex $sram_orientations 1] -exact
  set x [expr {$x + $sram_width + $sram_pair_gap}]
}
foreach inst $srams { $inst setPlacementStatus FIRM }

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

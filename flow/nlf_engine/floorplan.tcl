set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# The core is sized for the scan twins of the plain flops, which are swapped
# in at the end of this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1.0 + $growth) + $macro_area) / $utilization}]

# OUTLINE
# The die is that of the released layout (frozen_pins.tcl), fixed at RTL
# freeze, so that the top keeps its floorplan. The core lies a margin inside
# it, and must hold the row of SRAM pairs and the cells at the planned
# utilization.
source flow/$design/frozen_pins.tcl
lassign $frozen_die die_x_low die_y_low die_x_high die_y_high
set die_width [expr {double($die_x_high - $die_x_low) / $dbu}]
set die_height [expr {double($die_y_high - $die_y_low) / $dbu}]
set site_width 0.054
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set row_width [expr {$sram_pairs * (2 * $sram_width + $sram_channel) + ($sram_pairs + 1) * $sram_pair_gap}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$core_width < $row_width || $core_width * $core_height < $core_area} {
  error [format "outline: the frozen die %.2f x %.2f um is too small for the SRAM row (%.2f um) or %.0f um2 of core" \
    $die_width $die_height $row_width $core_area]
}
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, %.1f%% of the core planned" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area * (1.0 + $growth) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(KIT)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

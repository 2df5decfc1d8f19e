set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die follows the engine abstract: the west strip, two engines and the
# channel, and the east strip across. The margins are whole sites and rows, so
# the core edges fall on the engines' edges.
set site_width 0.054
set row_height 0.270
set engine [$db findMaster $engine_master]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_width [expr {$west_strip + 2 * $engine_width + $channel_width + $east_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# The spine takes all the height that the outline's aspect leaves beside the
# two engine rows. It carries the weight read bus, the four station copies and
# the engine port buses, which need routing room far more than the few cells
# there need rows.
set spine_height [expr {$die_width / $die_aspect - 2 * $margin_y - 2 * $engine_height}]
set spine_height [expr {round($spine_height / $row_height) * $row_height}]
set core_height [expr {2 * $engine_height + $spine_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: engine %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $engine_width $engine_height $spine_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(KIT)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REGIONS
set west_edge [expr {$margin_x + $west_strip}]
set channel_left [expr {$west_edge + $engine_width}]
set channel_right [expr {$channel_left + $channel_width}]
set spine_bottom [expr {$margin_y + $engine_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "regions: west strip %.2f to %.2f, channel %.2f to %.2f, spine %.2f to %.2f" \
  $margin_x $west_edge $channel_left $channel_right $spine_bottom $spine_top]

# PORT REGISTERS
# The west and east port registers are held in narrow bands along their pins.
# The placer otherwise pulls them towards their wide fan-out, and the port
# wire then takes most of the input budget. Port buffers and repair buffers
# join no group and may stand in the bands too.
proc port_band {block name cells box} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells { $group addInst [sta::sta_to_db_inst $cell] }
  puts [format "region %s: %d registers in %.2f %.2f %.2f %.2f" $name [llength $cells] {*}$box]
}

# The west band runs from above the west-strip macros to the top of the core,
# the stretch that holds the west pins.
set west_macro_top $margin_y
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] < round($west_edge * $dbu)} {
    set west_macro_top [expr {max($west_macro_top, double([$box yMax]) / $dbu)}]
  }
}
set west_port_bottom [expr {$west_macro_top + 2 * $macro_halo}]
set west_port_top [expr {$die_height - $margin_y}]

set west_registers [get_fanout -from [get_ports west_*] -endpoints_only -only_cells]
port_band $block west_port_registers $west_registers \
  [list $margin_x $west_port_bottom [expr {$margin_x + $port_band_width}] $west_port_top]

set east_registers [get_fanin -to [get_ports east_*] -startpoints_only -only_cells]
set core_right [expr {$die_width - $margin_x}]
port_band $block east_port_registers $east_registers \
  [list [expr {$core_right - $port_band_width}] $spine_bottom $core_right $spine_top]

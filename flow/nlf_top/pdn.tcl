# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps feed the top's own cells. M7 straps cross the
# whole die at a regular pitch, which also lands them on every engine's M6
# pins. M7 is the only signal layer over the engines, so its straps stay
# narrow and sparse. M8 and M9 carry no signals, so they are made dense enough
# that the drop from a bump to any M7 strap stays small.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules, so both get a
# wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_master
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $weight_master $line_master $halo_master] \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# BUMP SITES
# Each rail's bumps lie on a square lattice of the bump pitch over the M9
# straps, and the two lattices are offset by half a pitch in x and y. A bump is
# moved onto the middle of two straps of its net and feeds every strap of its
# net that lies wholly under it, at points one strap width apart. Fed at a
# single point, a bump would push its whole current through one strap.
set straps {VDD {} VSS {}}
set left Inf
set right -Inf
set bottom -Inf
set top Inf
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set width [expr {[$wire getDX] / double($dbu)}]
      dict lappend straps $name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] $width]
      set left [expr {min($left, [$wire xMin] / double($dbu))}]
      set right [expr {max($right, [$wire xMax] / double($dbu))}]
      set bottom [expr {max($bottom, [$wire yMin] / double($dbu))}]
      set top [expr {min($top, [$wire yMax] / double($dbu))}]
    }
  }
  dict set straps $name [lsort -real -index 0 [dict get $straps $name]]
}

set step [expr {$bump_pitch / 2}]
set half [expr {$bump_size / 2}]
set columns [expr {int(($right - $left - $bump_size) / $step) + 1}]
set rows [expr {int(($top - $bottom - $bump_size) / $step) + 1}]
set x0 [expr {($left + $right - ($columns - 1) * $step) / 2}]
set y0 [expr {($bottom + $top - ($rows - 1) * $step) / 2}]

set sites [open $::env(OUT_DIR)/bump_sites.txt w]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {$row % 2 != $column % 2} continue
    set name [expr {$row % 2 ? "VSS" : "VDD"}]
    set net_straps [dict get $straps $name]
    set x [expr {$x0 + $column * $step}]
    set y [expr {$y0 + $row * $step}]
    set best Inf
    foreach first [lrange $net_straps 0 end-1] second [lrange $net_straps 1 end] {
      set middle [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
      if {abs($middle - $x) < abs($best - $x)} { set best $middle }
    }
    set x $best
    foreach strap $net_straps {
      lassign $strap center width
      if {abs($center - $x) + $width / 2 > $half} continue
      for {set point [expr {$y - $half + $width / 2}]} {$point <= $y + $half - $width / 2 + 1e-6} {set point [expr {$point + $width}]} {
        puts $sites [format "%s M9 %.3f %.3f" $name $center $point]
      }
    }
  }
}
close $sites

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps feed the top's own cells. M7 straps cross the
# whole die at a regular pitch, which also lands them on every engine's M6
# pins. M8 and M9 carry the mesh, whose M9 straps hold the bump sites.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 10.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 10.0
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
# A site every mesh pitch along each M9 strap, so each rail is fed at points
# at most one pitch apart. The list feeds the static drop analysis.
set sites [open $::env(OUT_DIR)/bump_sites.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$wire yMin] / double($dbu) + $mesh_pitch / 4}]} {$y < [$wire yMax] / double($dbu)} {set y [expr {$y + $mesh_pitch}]} {
        puts $sites [format "%s M9 %.3f %.3f" [$net getName] $x $y]
      }
    }
  }
}
close $sites

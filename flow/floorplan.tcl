source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(KIT)/setRC.tcl

source flow/$design/floorplan.tcl
source flow/$design/macros.tcl
source flow/$design/pdn.tcl

# PORT PINS
# The pins stand exactly where the released layout has them, so that the
# parent and the chip take this build in place of the last one. The table was
# written from that layout (frozen_pins.tcl). Every signal port must have a
# pin there, and every pin a port.
source flow/$design/frozen_pins.tcl
set tech [[ord::get_db] getTech]
set placed 0
foreach pin $frozen_pins {
  lassign $pin name layer_name x_low y_low x_high y_high status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: $name is in the frozen table but not a port of $design" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "pins: port [$bterm getName] has no pin in the frozen table" }
}
puts "pins: $placed placed from the frozen table"

# SCAN FLOPS
source flow/scan_swap.tcl

# PLACEMENT REGIONS
# Groups are made after the swap, which replaces every flop instance.
if {[file exists flow/$design/regions.tcl]} { source flow/$design/regions.tcl }

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def

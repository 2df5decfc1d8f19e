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
source flow/$design/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# PLACEMENT REGIONS
# Groups are made after the swap, which replaces every flop instance.
if {[file exists flow/$design/regions.tcl]} { source flow/$design/regions.tcl }

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def

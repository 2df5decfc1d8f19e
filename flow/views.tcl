source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

# A routed stage is timed with its tree and its extracted parasitics, so the
# port budgets in the constraints count from the registers' mean arrival.
read_db $out_dir/$::env(VIEW_STAGE).odb
set routed [info exists ::env(VIEW_SPEF)]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source $::env(KIT)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# ABSTRACT
# Every layer that the engine uses is blocked over its whole area, so the top
# routes over it on M7 and above only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

source $::env(SETTINGS)
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_3_eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(KIT)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HAND-OFF FILES
# The layout is written before extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set removed [lsort -unique [lmap cell [get_lib_cells [lmap pattern $physical_cells { string cat */ $pattern }]] { get_name $cell }]]
write_verilog -remove_cells $removed $out_dir/6_final.v
write_sdc -mode func $out_dir/6_final.func.sdc
write_sdc -mode shift $out_dir/6_final.shift.sdc

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef

source flow/report.tcl
report_stage 6_final

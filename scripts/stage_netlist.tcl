source flow/load.tcl

foreach name {STAGE_ODB NETLIST SPEF} {
  if {![info exists ::env($name)]} { error "stage_netlist: $name is not set" }
}
if {![file exists $::env(STAGE_ODB)]} { error "stage_netlist: no layout $::env(STAGE_ODB)" }
read_db $::env(STAGE_ODB)
source $::env(KIT)/setRC.tcl

# NETLIST
# Taps, fill and decap have no logic, so they stay out of the flat netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS
# Ahead of detailed routing the wires are estimated from the placement, or
# from the global routes where they exist.
set estimate_from [expr {[[ord::get_db_block] getGCellGrid] eq "NULL" ? "-placement" : "-global_routing"}]
estimate_parasitics $estimate_from -spef_file $::env(SPEF)
puts "parasitics $estimate_from"

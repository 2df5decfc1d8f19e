# INPUTS
foreach name {MODE SDC_FILE NETLIST SPEF LEFS LIBS OUT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "port_timing: $name is not set" }
}
foreach path [concat $::env(SDC_FILE) $::env(NETLIST) $::env(SPEF) $::env(LEFS) $::env(LIBS)] {
  if {![file isfile $path]} { error "port_timing: missing $path" }
}

# DESIGN
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design nlf_engine
read_spef $::env(SPEF)
source [file join [file dirname [info script]] annotation.tcl]
check_annotation port_timing

# The engine is routed, so its budgets count from its own mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT GROUPS
set directions {}
set widths {}
foreach port [get_ports *] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} group
  if {$group eq "clk"} continue
  dict set directions $group [get_property $port direction]
  dict incr widths $group
}

# WORST PATH OF EACH GROUP
# Inputs from the pin to the first register, outputs from the last register
# to the pin, in ps.
set output [open $::env(OUT_FILE) w]
puts $output "mode,group,direction,bits,setup_slack_ps,hold_slack_ps,period_ps,endpoint"
set period [get_property [get_clocks clk] period]
dict for {group direction} $directions {
  set ports [get_ports [list $group $group\[*\]] -quiet]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $::env(MODE) $group $direction [dict get $widths $group]]
  set endpoint ""
  foreach delay {max min} {
    set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend row ""
      continue
    }
    lappend row [format %.1f [get_property [lindex $ends 0] slack]]
    if {$delay eq "max"} {
      set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
      set endpoint [get_full_name [get_property [lindex $ends 0] $far]]
    }
  }
  puts $output [join [concat $row [format %.1f $period] $endpoint] ,]
}
close $output

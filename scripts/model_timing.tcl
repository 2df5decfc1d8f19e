# INPUTS
foreach name {MODE CORNER SDC_FILE NETLIST SPEF LEFS LIBS OUT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "model_timing: $name is not set" }
}
foreach path [concat $::env(SDC_FILE) $::env(NETLIST) $::env(SPEF) $::env(LEFS) $::env(LIBS)] {
  if {![file isfile $path]} { error "model_timing: missing $path" }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# DESIGN
# The engines are leaf cells here, timed by the views of this corner alone.
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design nlf_top
set engines [lsort [lmap cell [get_cells -filter "ref_name == nlf_engine" *] { get_full_name $cell }]]
if {[llength $engines] != 4} { error "model_timing: found engines {$engines}, not four" }

read_spef $::env(SPEF)
source [file join [file dirname [info script]] annotation.tcl]
check_annotation model_timing

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# BORDER PATHS
# The worst path through each engine pin, so that a path can be matched with
# the flat run's by its chip port as well as by its group. An input ends at
# the view's setup or hold arc, an output starts at its clock arc, and the
# border arrival is taken at the engine pin.
set table [open $::env(OUT_FILE) w]
puts $table "engine,pin,group,direction,check,slack_ps,border_arrival_ps,startpoint,endpoint"
set groups {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    regsub {\[[0-9]+\]$} $port {} group
    if {$group in {clk VDD VSS}} continue
    dict set groups $group 1
    set direction [get_property $pin direction]
    set side [expr {$direction eq "input" ? "-to" : "-through"}]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $side $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $table "$engine,$port,$group,$direction,$check,,,,"
        continue
      }
      set end [lindex $ends 0]
      set border ""
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
          set border [format %.1f [get_property $point arrival]]
          break
        }
      }
      puts $table [format "%s,%s,%s,%s,%s,%.1f,%s,%s,%s" $engine $port $group $direction $check \
        [get_property $end slack] $border [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
}
close $table
puts "model_timing: $mode $corner, [dict size $groups] port groups of [llength $engines] engines in $::env(OUT_FILE)"

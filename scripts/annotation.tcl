# Nets left without parasitics must be dangling or tied, else the run stops.
proc check_annotation {tag} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    if {[string match */* $name] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr missing
    puts "$tag: no parasitics on $name"
  }
  if {$missing} { error "$tag: $missing driven nets have no parasitics" }
}

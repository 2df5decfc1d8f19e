# CLOCK SINKS
# Every register and SRAM clock pin of the core clock, with the engine it
# stands in, and the ring clock's registers, which are held to the insertion
# limit only. The engine clock pin itself is taken at the input of the
# engine's tree root, the only leaf pin on the engine's clock net.
set core_clocks [get_clocks {clk clk_engine*} -quiet]
set sinks {}
foreach pin [all_registers -clock $core_clocks -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  lappend sinks [list $pin flop]
}
foreach pin [all_registers -clock [get_clocks ring_clk] -clock_pins] { lappend sinks [list $pin ring_flop] }
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] { lappend sinks [list $pin sram] }
}
foreach engine $engines {
  foreach pin [get_pins -of_objects [get_nets $engine/clk] -filter "direction == input"] {
    lappend sinks [list $pin engine_pin]
  }
}

set srams [llength [lsearch -all -index 1 $sinks sram]]
if {$srams != 49} { error "clock_arrival: $srams SRAM clock pins on the core clock, expected 49" }

# ARRIVALS
# Early and late arrival of the rising edge, with the derates, in ps.
set output [open $arrival_file w]
puts $output "pin,level,kind,early_ps,late_ps"
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set level top
  foreach engine $engines { if {[string match $engine/* $name]} { set level $engine } }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "clock_arrival: no clock arrival at $name" }
  puts $output [format "%s,%s,%s,%.2f,%.2f" $name $level $kind $early $late]
}
close $output
puts "clock_arrival: [llength $sinks] sinks in $arrival_file"

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# CLOCK WIRES OVER THE MACROS
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
    Instances/StdCells/Sequential Instances/StdCells/Combinational {Instances/Physical/Fill cell}
    Instances/Physical/Welltap} {
  lappend options -display_option [list $control false]
}
save_image -width 1800 {*}$options $::env(IMAGE)

source flow/nlf_top/settings.tcl

# ECO
set clock_radius_um 30.0        ;# first search radius for a new flop's clock leaf
set eco_setup_margin 10         ;# ps, new paths only: every start path is held
set eco_hold_margin 10          ;# ps

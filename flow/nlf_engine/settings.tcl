# FLOORPLAN
set utilization 0.62           ;# cells, taps and macros over the core, after growth
set growth 0.08                ;# cells that the clock tree and repair add
set core_margin 1.08           ;# die edge to core, four rows
set site asap7sc7p5t

# MACROS
set sram_master fakeram_256x64
set sram_pairs 5
set sram_channel 6.48          ;# between the pin edges of a mirrored pair
set sram_pair_gap 0.54         ;# between the backs of neighbouring pairs
set sram_orientations {MY R0}  ;# left and right macro of a pair
set m4_pitch 0.048             ;# M4 tracks, from the die origin

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0             ;# rows cut around each macro

# PINS
set pin_edge bottom            ;# faces the spine
set weight_pins {wt_*}
set weight_span 60.0           ;# weight pins in this stretch at the inner end

# POWER
set supply_pin_layer M6
set m5_strap_pitch 2.16
set m6_strap_pitch 4.32

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set place_density 0.66
set scan_chains {clk 8}        ;# clock and chain count
set port_buffer_cell BUFx3_ASAP7_75t_SL
set max_chain_length 2000

# CLOCK TREE
set sram_masters {fakeram_256x64}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew 40              ;# ps, against a limit of 60
set gate_fanout 400            ;# flops for each copy of a clock gate
set setup_margin 0             ;# ps
set hold_margin 5              ;# ps, for flat timing at the top

# SRAM CLOCK GATES
set sram_gate_cells {ICGx5 ICGx4DC ICGx6p67DC ICGx8DC} ;# each in R, L and SL
set sram_gate_cell ICGx6p67DC_ASAP7_75t_SL ;# until sized
set sram_driver_buffer BUFx4f_ASAP7_75t_SL ;# in front of each SRAM gate, until sized
set sram_driver_sizes {3 4 4f 5 6f 8}
set sram_clock_slew 45         ;# ps at SS at a gated SRAM's pins, against 60 at sign-off
set sram_clock_tolerance 5     ;# ps from the flops' mean, at SS and FF
set sram_gate_reach 60.0       ;# um, tree nets ranked around each driver
set sram_gate_tries 3          ;# best-ranked of them, each tried in place

# ROUTE AND FILL
set route_adjustment 0.25      ;# global route capacity held back on every layer
set route_time_limit 3600      ;# s, detailed route stops there with what is left
set filler_cells {DECAPx* FILLER*} ;# every threshold voltage, to match each row
set physical_cells {TAPCELL* DECAPx* FILLER*}

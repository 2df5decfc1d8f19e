# FLOORPLAN
set die_margin 5.0             ;# die edge to the strips, engines and core
set west_strip 80.0
set east_strip 15.0
set die_aspect 1.6             ;# width over height; the spine takes up the rest
set channel_width 12.0         ;# between west and east engines, placement blocked
set site asap7sc7p5t

# ENGINES
set engine_master nlf_engine
set engine_orientations {R0 MY MX R180}   ;# quadrants 0 to 3, all facing the spine
set m3_pitch 0.036             ;# M3 tracks, which hold the engine pins
set m3_offset 0.009

# MACROS
set weight_master fakeram7_64x256
set weight_channel 19.44       ;# between the pin edges of a mirrored pair, for 1,042 pins
set weight_orientations {MY R0}
set line_master fakeram7_2048x39
set line_orientation MY        ;# pins face east
set line_channel 6.48
set halo_master fakeregfile_128x64
set macro_halo 1.0
set m4_pitch 0.048             ;# M4 tracks, from the die origin

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set port_band_width 4.0        ;# west and east port registers next to their pins

# POWER
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set m7_strap_pitch 10.8        ;# also reaches every engine's M6 pins
set m8_strap_pitch 10.8        ;# each rail, so no M7 run to the mesh is longer than 5.4 um
set m8_strap_width 2.0         ;# the layer's maximum width
set m9_strap_pitch 8.0         ;# each rail, two straps under every bump
set m9_strap_width 2.0
set bump_pitch 40.0            ;# each rail; the rails alternate at half of it in x and y
set bump_size 16.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.60
set scan_chains {clk 6 ring_clk 2}
set max_chain_length 2000

# CLOCK TREE
# The engines are sinks, balanced by their views' insertion range.
set sram_masters {fakeram7_64x256 fakeram7_2048x39 fakeregfile_128x64}
set clock_wire_layer M5
set clock_trunk_layers M5-M7   ;# as estimated; the west sinks came 30 ps late on global routes
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew 40              ;# ps, among the top's own sinks
set gate_fanout 400            ;# flops for each copy of a clock gate
set setup_margin 20            ;# ps, extraction reads the spine about 30 ps slower than the global routes
set hold_margin 5              ;# ps

# CLOCK ARRIVAL
# The west and east budgets count from the flops' mean clock arrival, so the
# post-route stage keeps it where release 1.1 had it: the mean late arrival
# of the top's flops in release 1.1's layout (run 14's ECO on run 11, with its
# extracted parasitics), at SS and FF.
set clock_mean_aim {381.8 238.9}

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
set route_time_limit 5400      ;# s, detailed route stops there with what is left
set filler_cells {DECAPx* FILLER*} ;# every threshold voltage, to match each row
set physical_cells {TAPCELL* DECAPx* FILLER*}

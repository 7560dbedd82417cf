# FLOORPLAN
set utilization 60                   ;# standard cells over the free core, in percent
set macro_halo 1.0
set pair_channel 14.0                ;# pin channel shared by two mirrored macros
set west_strip 2.0                   ;# um between the macro rows and the west edge
set east_strip 4.0                   ;# um east of the macro rows, for the command registers
set pin_layers {M6}                  ;# M4 is blocked over the macro rows

# POWER
set pdn_script pdn_block.tcl
set supply_pin_layer M6
set tap_distance 25
set m5_strap_pitch 2.7              ;# um; the cells' rails reach an M5 strap within half of it

# SCAN
set scan_chains 4

# PLACEMENT
set place_density 0.70
set utilization_limit 75             ;# placed, with taps, scan flops and repair
set routing_layers M2-M6

# CLOCK TREE
set clock_max_skew 30                ;# ps, the port registers' limit around the mean arrival
set hold_margin 5                    ;# ps over the uncertainty, for flat timing at the top
set scan_step 2                      ;# ps of clock arrival that one scan link may climb
set scan_column 60.0                 ;# um, the width of a column that a chain walks through
set port_early 10                    ;# ps before the mean from which an input register gets its own leaf buffer
set port_buffer BUFx4f_ASAP7_75t_L
# The directory's read data goes to fanin registers behind early clock gates, and run r09's SRAM
# read paths missed by up to 85 ps with the macros clocked 93 ps after those registers.
set macro_clock_lead 1

# ROUTING
set routing_adjustments {M2-M6 0.25}
set route_time_limit 1500             ;# s of detailed routing, within the half hour of a command
set eco_rounds 3
# Sign-off read -2.1 ps of hold at FF from in_event to u_input.entry (5 endpoints) in run r09, where
# the flow read +5.3 ps, and -1.6 ps at one of them in run r10, where the flow read +7.7 ps.
set eco_hold_margin 12
set eco_input_hold_margin 12        ;# ps at the data inputs, with the buffer below
set input_hold_setup 30              ;# ps of setup that an input register needs to take it
set input_hold_buffer BUFx2_ASAP7_75t_L

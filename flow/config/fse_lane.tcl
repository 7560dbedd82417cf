# FLOORPLAN
set utilization 62                   ;# standard cells over the free core, in percent
set plan_outline {220 146}           ;# width and height in um before the measured area adjusts them
set macro_halo 1.0
set pair_channel 14.0                ;# pin channel shared by two mirrored macros
set spine_edge bottom                ;# every pin faces the spine; the south lanes are placed MX
set pin_layers {M5}

# POWER
set pdn_script pdn_block.tcl
set supply_pin_layer M6
set tap_distance 25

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

# ROUTING
set routing_adjustments {M2-M6 0.25}
set route_time_limit 1500             ;# s of detailed routing, within the half hour of a command
set eco_rounds 3

# FLOORPLAN
set utilization 55                   ;# the top's own cells over its free core, in percent
set north_lanes {u_lane0 u_lane1}    ;# placed R0, west column first
set south_lanes {u_lane2 u_lane3}    ;# placed MX, west column first
set partitions {fse_lane fse_front}
# The spine's busiest section carries about 760 wires on about 1,680 M4 and M6 tracks at 46 um, and
# run r08's global route overflowed nowhere in it at 50 um.
set spine 46.0                       ;# west-east channel between the north and south lanes
set channel 12.0                     ;# any other channel between partitions
set edge_margin 1.5                  ;# north and south of the lane rows
# Run r08 overflowed 1,002 global-route edges inside a 16 um west strip, where the event pins met
# the front end's input pins in its 52 um band, so the west strip is wider than the east one.
set west_strip 20.0                  ;# least width of the west strip of top logic
set east_strip 16.0                  ;# least width of the east strip
set aspect_range {1.9 2.1}           ;# west to east over south to north
set band_reach 40.0                  ;# the west units' share of the bands, from the front end's west edge
# The reset control's pin register and stretch counter stand west, its east register with the east
# units, and its stations and partition registers go free between.
set west_units {u_rx.* u_cfg.* u_reset.pin_q* u_reset.stretch_count* u_reset.west_rst_n*}
set east_units {g_east* u_tokens.* u_reads.* u_assembly.* u_output.* u_reset.east_rst_n*}
set macro_halo 1.0
set pin_layers {M4 M6}

# POWER
set pdn_script pdn_top.tcl
set supply_pin_layer M9
set tap_distance 25

# SCAN
set scan_chains 4

# PLACEMENT
set place_density 0.70
set utilization_limit 70             ;# placed, with taps, scan flops and repair
set routing_layers M2-M7

# CLOCK TREE
set clock_max_skew 30                ;# ps, the port registers' limit around the mean arrival
set hold_margin 5                    ;# ps over the uncertainty, for the partitions read flat
set scan_step 2                      ;# ps of clock arrival that one scan link may climb
set scan_column 60.0                 ;# um, the width of a column that a chain walks through
set port_early 10                    ;# ps before the mean from which an input register gets its own leaf buffer
set port_buffer BUFx4f_ASAP7_75t_L
set partition_buffer BUFx4f_ASAP7_75t_L   ;# the chain that delays a partition's clock pin
# Hold margin in ps at the inputs, over the one above. With the partitions' clock pins delayed, the
# clock report still puts the registers behind every input 16.7 ps later against the flat mean than
# against the top's own (fast corner, partitions of run r08), 12 ps more than the margin above covers.
set port_hold_margin {scan_in* 12 ev_* 12 res_ready 12 rst_n 12}

# ROUTING
# Sign-off read 321.7 ps of slew at 24 scan-enable pins of the receive registers against the 320 ps
# limit in run r18, where the flow's own check found none.
set slew_margin 10
set routing_adjustments {M2-M7 0.25}
set route_time_limit 1500             ;# s of detailed routing, within the half hour of a command
set eco_rounds 3

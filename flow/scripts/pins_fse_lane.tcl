# Every pin is on the bottom edge, which faces the spine in both rows because the south lanes are
# placed MX, so one assignment serves all four lanes. Commands come from the front end in the west,
# so the command pins take the west half of the edge, and responses go east, so the response pins
# take the east half. The write-back locator, which also returns west to the front end, leads the
# east half.
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set middle [expr {0.5 * $width}]
set west_end [expr {0.44 * $width}]
set writeback_end [expr {0.62 * $width}]

# clock in the middle of the edge, between two strap pairs
set clock_x [expr {0.3 + $m5_strap_pitch * (floor(($middle - 0.3) / $m5_strap_pitch) + 0.5) + 0.156}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -region bottom:0-$west_end -pin_names [get_ports {cmd_* lane_id*}]
set_io_pin_constraint -region bottom:$west_end-$middle -pin_names [get_ports {rst_n scan_*}]
set_io_pin_constraint -region bottom:$middle-$writeback_end -pin_names [get_ports {rsp_ready rsp_valid rsp_loc*}]
set_io_pin_constraint -region bottom:$writeback_end-$width -pin_names [get_ports {rsp_gate* rsp_good* rsp_observe rsp_stale rsp_status* rsp_overflow rsp_det_*}]
# M5 straps of pdn_block.tcl
place_pins -hor_layers M4 -ver_layers $pin_layers {*}[strap_exclusions bottom 0.3 $m5_strap_pitch 0.312 $width 0.2]

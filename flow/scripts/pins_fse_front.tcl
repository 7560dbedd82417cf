# Pins stand only on the west and east edges of the logic band, between the two macro rows.
set band_bottom [expr {$ram_height + $macro_halo}]
set band_top [expr {$die_height - $ram_height - $macro_halo}]

set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names [get_ports {in_* rst_n scan_*}]
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names [get_ports {cmd_* wb_* clk}]
# M6 straps of pdn_block.tcl
place_pins -hor_layers $pin_layers -ver_layers M5 {*}[strap_exclusions {left right} 0.513 5.4 0.672 $die_height 0.4]

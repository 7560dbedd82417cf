# West edge: the event stream and reset from the memory port. East edge: the result stream to the
# writeback router. South edge: the clock in its middle, and scan. The north edge has no pins.
place_pin -pin_name clk -layer M5 -location [list [expr {0.5 * $die_width}] 0] -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names [get_ports {ev_* rst_n}]
set_io_pin_constraint -region right:* -pin_names [get_ports {res_*}]

# SCAN PINS
# A lane's chains come down the channel west of its column, so its scan pins stand at the foot of
# that channel. The front end's chains, the top's own and scan_en stand below the front end.
proc scan_ports {inst} {
  set ports {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
    }
  }
  return $ports
}
set lane_scan {}
foreach name [concat $north_lanes $south_lanes] {
  set inst [$block findInst $name]
  set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set channel_x [expr {$x - $channel}]
  dict lappend lane_scan $channel_x {*}[scan_ports $inst]
}
dict for {channel_x ports} $lane_scan {
  set_io_pin_constraint -region bottom:$channel_x-[expr {$channel_x + $channel}] -pin_names [get_ports $ports]
}
set other_scan [get_ports scan_*]
foreach port [concat {*}[dict values $lane_scan]] {
  set other_scan [delete_from_list $other_scan [get_ports $port]]
}
set_io_pin_constraint -region bottom:$front_x-$front_end -pin_names $other_scan
# M6 straps of pdn_top.tcl on the west and east edges, M5 straps on the south edge
place_pins -hor_layers $pin_layers -ver_layers {M5 M7} {*}[strap_exclusions {left right} 0.513 5.4 0.672 $die_height 0.4] \
  {*}[strap_exclusions bottom 0.3 5.4 0.312 $die_width 0.2]

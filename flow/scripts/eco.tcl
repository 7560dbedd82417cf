set input route.odb
set corners {slow fast}
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set_routing_layers -signal $routing_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
use_extraction_rules $rules

# PATHS BEFORE
extract_for_timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/eco_before_hold.rpt

# ROUTE TOUCHED NETS
# Ends an incremental global route, routes the touched nets in detail and extracts again.
proc route_again {} {
  global_route -end_incremental
  route_details M2 [lindex [split $::routing_layers -] end] $::route_time_limit
  extract_for_timing
}

# LATE LAUNCH REGISTERS
# Clock gates sit high on the tree, about 70 ps before the mean arrival, and take 86 ps of setup at
# the slow corner, so a register that feeds several gate enables through deep logic (the lane's
# detection progress register) can miss by 15 ps while its own input has 36 ps to spare. A
# register that starts a failing path, is clocked after the mean, and whose own inputs have the
# slack to give takes its clock from the input of its leaf buffer instead. The two clock nets are
# routed again before the repair, which then mends hold behind it.
set arrivals [dict get [::clock_arrival::sinks [lindex [all_clocks] 0]] slow]
set mean [::clock_arrival::mean $arrivals]
set late {}
dict for {pin arrival} $arrivals {
  if {$arrival > $mean} {
    dict set late [string map {\\ {}} [get_full_name [$pin instance]]] $arrival
  }
}
set moved {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  set name [string map {\\ {}} [get_full_name [[get_property $path startpoint] instance]]]
  if {![dict exists $late $name] || [dict exists $moved $name]} {
    continue
  }
  set inst [$block findInst $name]
  # an SRAM also starts paths, but it has no CLK pin and hangs on its own leaf
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set gain [expr {[dict get $late $name] - [get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise]}]
  set input_slack 1e9
  foreach data {D SI} {
    set slack [get_property [get_pins $name/$data] slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set input_slack [expr {min($input_slack, $slack)}]
    }
  }
  if {$input_slack >= $gain + $hold_margin} {
    dict set moved $name [list $leaf_net $feed $gain]
  }
}
if {[dict size $moved]} {
  global_route -start_incremental
  dict for {name item} $moved {
    lassign $item leaf_net feed gain
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed
    foreach net [list $leaf_net $feed] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "%s takes its clock from %s, %.1f ps earlier" $name [$feed getName] $gain]
  }
  route_again
}

# REPAIR ON EXTRACTED WIRES
# Each round sizes or buffers the failing paths, places the changed cells, routes the touched nets
# again and extracts them; a round that loses is taken back. The last misses are narrow, so every
# gain counts.
# A level may keep a wider hold margin here than in the earlier stages (eco_hold_margin), where
# sign-off's extraction reads less hold than the flow's at a few endpoints.
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}
repair_on_routes $eco_rounds $hold_margin $rules $route_time_limit

# INPUT HOLD
# An input's minimum delay counts from the register nearest the mean arrival, and sign-off's own
# extraction can pick another register than the flow's, a few ps earlier at FF. A level may keep a
# hold margin at its data inputs alone (eco_input_hold_margin): an input register below it that has
# setup to spare gets one buffer in front of its D pin, and only that net is routed again.
if {[info exists eco_input_hold_margin]} {
  set data_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_in* scan_en}]]
  set short {}
  foreach path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_input_hold_margin] {
    set pin [get_property $path endpoint]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup > $input_hold_setup} {
      lappend short $pin
    }
  }
  set input_buffers 0
  if {[llength $short]} {
    global_route -start_incremental
    foreach pin $short {
      set inst [$block findInst [get_full_name [$pin instance]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $input_hold_buffer -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name input_hold_[incr input_buffers] -net_name input_hold_net_$input_buffers
      puts [format "%s: hold %.1f ps, setup %.1f ps, one buffer in front" [get_full_name $pin] \
        [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    detailed_placement
    route_again
  }
}

# SCAN ENABLE
# The func constraints hold scan_en at 0, so the stages before left its pin without a buffer and
# its tree without hold repair, while shift times it from the pin with a minimum delay of 0. Hold
# does not depend on the period, so with the case analysis lifted this session reads the shift
# figures. The pin gets a buffer in front of all its loads, and in each round every net that
# drives pins short of the margin gets one buffer in front of those pins. Only these nets are
# routed again.
unset_case_analysis [get_ports scan_en]
set scan_enable_hold_margin 25       ;# ps; sign-off read up to 15 ps less than the flow
set scan_enable_rounds 8
set scan_enable_buffers 0
proc scan_enable_buffer {cell pins x y} {
  global scan_enable_buffers
  incr scan_enable_buffers
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name scan_enable_[set scan_enable_buffers] -net_name scan_enable_net_[set scan_enable_buffers]
}
# Only the new buffers move in legalization, so that no path of func changes.
proc place_new_buffers {} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {![string match scan_enable_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
# A new buffer takes the size of the buffer that drives the pins now, which meets the slew limit with
# the same loads. A BUFx2 in front of 56 pins read 393 ps against 320.
proc driver_size {net} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver]} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match BUF* $cell]} {
      return $cell
    }
  }
  return $::port_buffer
}
proc centre {pins} {
  global block dbu
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}

set port_loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
if {[llength $port_loads] > 1 || ![string match BUF* [get_property [get_cells -of_objects $port_loads] ref_name]]} {
  global_route -start_incremental
  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  scan_enable_buffer $port_buffer $port_loads [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  place_new_buffers
  route_again
}

for {set round 1} {$round <= $scan_enable_rounds} {incr round} {
  set short [dict create]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $scan_enable_hold_margin] {
    set pin [get_property $path endpoint]
    dict lappend short [get_full_name [get_nets -of_objects $pin]] $pin
  }
  puts "scan enable, round $round: [llength [concat {*}[dict values $short]]] pins under\
    $scan_enable_hold_margin ps of hold on [dict size $short] nets"
  if {![dict size $short]} {
    break
  }
  global_route -start_incremental
  dict for {net pins} $short {
    scan_enable_buffer [driver_size $net] $pins {*}[centre $pins]
  }
  place_new_buffers
  route_again
}
set worst [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0] slack]
puts [format "scan enable: %d buffers, worst hold %.1f ps" $scan_enable_buffers $worst]
set_case_analysis 0 [get_ports scan_en]

# CHECK
check_routes $build/eco_drc.rpt
set channel [open $build/eco_drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# REPORTS
extract_for_timing
stage_reports eco [dict create drc $drc unrouted_nets [unrouted_nets]]
write_db $build/eco.odb

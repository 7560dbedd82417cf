set input groute.odb
set corners {slow fast}
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set_routing_layers -signal $routing_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# DETAILED ROUTE
# Both ends of the level's own layers: M1 stays for pin access alone.
global_route -allow_congestion
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $routing_layers -] end] -droute_time_limit $route_time_limit
proc drc_count {file} {
  if {![file exists $file]} {
    return na
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# REPORTS ON EXTRACTED WIRES
extract_parasitics -for_timing
stage_reports route [dict create drc [drc_count $build/route_drc.rpt] unrouted_nets [unrouted_nets]]
write_db $build/route.odb

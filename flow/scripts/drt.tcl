set input groute.odb
set corners {slow fast}
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set_routing_layers -signal $routing_layers
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# DETAILED ROUTE
# Both ends of the level's own layers: M1 stays for pin access alone.
global_route -allow_congestion
route_details M2 [lindex [split $routing_layers -] end] $route_time_limit $build/route_drc.rpt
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
extract_for_timing
stage_reports route [dict create drc [drc_count $build/route_drc.rpt] unrouted_nets [unrouted_nets]]
write_db $build/route.odb

set input route.odb
set corners {slow fast}
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set_routing_layers -signal $routing_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# PATHS BEFORE
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/eco_before_hold.rpt

# REPAIR ON EXTRACTED WIRES
# Each round sizes or buffers the failing paths, places the changed cells, routes the touched nets
# again and extracts them; a round that loses is taken back.
repair_routed_timing -rounds $eco_rounds -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_time_limit $route_time_limit]
detailed_route -check_only -output_drc $build/eco_drc.rpt
set channel [open $build/eco_drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# REPORTS
extract_parasitics -for_timing
stage_reports eco [dict create drc $drc unrouted_nets [unrouted_nets]]
write_db $build/eco.odb

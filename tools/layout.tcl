# EXTRACTION
# The rules stay in force for the rest of the session. The final stage's plain extraction reads them,
# and so does the estimate from placement until the platform's wire values are sourced again.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# CLOCK TREE
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# DETAILED ROUTING
proc route_details {bottom top seconds {drc_report ""}} {
  set report {}
  if {$drc_report ne ""} {
    set report [list -output_drc $drc_report]
  }
  detailed_route {*}$report -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $seconds
}

proc check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# REPAIR ON ROUTED WIRES
proc repair_on_routes {rounds hold_margin rules seconds} {
  repair_routed_timing -rounds $rounds -more_rounds -all_gains -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $seconds]
}

# GDS
proc write_layout_gds {layers cells without_layout file} {
  write_gds -tech $layers -cells $cells -allow_empty $without_layout $file
}

set input 5_stitch.odb
source flow/scripts/open.tcl
set_routing_layers -signal $routing_layers

# FENCES
# The fences have placed the top's units. Repair buffers would join no group and be pushed out of
# them, across the front end, so the fences go before repair.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement

# TIMING AT SS ON PLACED WIRES
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/placed_limits.rpt
report_design_area > $build/placed_area.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

write_db $build/placed.odb
write_def $build/placed.def

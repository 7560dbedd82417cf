set input 5_stitch.odb
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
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
# Every port that switches gets a buffer of its own, so that a partition's outputs drive the top's
# long wires from a buffer rather than from a flop, and its inputs load the top's wire with one pin.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement

# TIMING AT SS ON PLACED WIRES
estimate_parasitics -placement
stage_reports placed
report_design_area

write_db $build/placed.odb
write_def $build/placed.def

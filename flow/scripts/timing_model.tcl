set input placed.odb
source flow/scripts/open.tcl

# An early model on placed wires and an ideal clock, for the top's placement. The views for sign-off
# come from the routed partition.
estimate_parasitics -placement
write_timing_model -library_name $level [file dirname $build]/views/$level.lib

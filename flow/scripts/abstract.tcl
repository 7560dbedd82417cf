set input 2_power.odb
source flow/scripts/open.tcl

# The abstract blocks every layer that the partition uses over its whole area, so the top routes
# over it only on M7 and up, and reaches the pins at the edge and the M6 supply pins from M9.
write_abstract_lef -bloat_occupied_layers [file dirname $build]/views/$level.lef

set input 3_scan.odb
source flow/scripts/open.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density
write_db $build/4_global.odb

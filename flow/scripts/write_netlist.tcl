set input placed.odb
source flow/scripts/open.tcl

# The simulator and the equivalence checker have no model of taps and fill.
write_verilog -remove_cells [physical_masters] $build/placed.v

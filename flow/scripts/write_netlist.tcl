set input placed.odb
source flow/scripts/open.tcl

# Taps and fill carry no logic, and the simulator and the equivalence checker have no model of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/placed.v

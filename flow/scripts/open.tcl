set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/config/$level.tcl

# VIEWS
# The floorplan starts from the netlist and every later stage from the database of the stage before.
if {$input eq "synth.v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[info exists partitions]} {
    foreach partition $partitions {
      read_lef [file join [file dirname $build] views $partition.lef]
    }
  }
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
if {[info exists partitions]} {
  foreach partition $partitions {
    set model [file join [file dirname $build] views $partition.lib]
    if {[file exists $model]} {
      read_liberty $model
    }
  }
}
if {$input eq "synth.v"} {
  read_verilog $build/synth.v
  link_design $level
} else {
  read_db $build/$input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AND WIRES
read_sdc flow/sdc/$level.sdc
set_dont_use $::env(LAYOUT_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is an average over all layers, but the tree runs on M5 and above.
set_wire_rc -clock -layer M5

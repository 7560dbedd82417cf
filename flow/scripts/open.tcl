set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/config/$level.tcl
source $::env(LAYOUT_HOOKS)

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
# Placement times at the slow corner alone. Later stages name their corners, and each corner gets
# its own cell libraries and partition views; the macros have one view for all.
if {![info exists corners]} {
  set corners {}
}
if {[llength $corners]} {
  define_corners {*}$corners
}
set corner_libs {slow LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES}
foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
  set where [expr {[llength $corners] ? [list -corner $corner] : {}}]
  foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIB_FILES)] {
    read_liberty {*}$where $lib
  }
  if {[info exists partitions]} {
    foreach partition $partitions {
      set model [file join [file dirname $build] views ${partition}_$corner.lib]
      if {![llength $corners] || ![file exists $model]} {
        set model [file join [file dirname $build] views $partition.lib]
      }
      if {[file exists $model]} {
        read_liberty {*}$where $model
      }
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
# From the clock tree on, the SDC propagates the clock and counts port budgets from the tree.
if {$input in {cts.odb groute.odb route.odb eco.odb final.odb}} {
  set ::clock_tree_built 1
}
if {![info exists sdc]} {
  set sdc flow/sdc/$level.sdc
}
read_sdc $sdc
set_dont_use $::env(LAYOUT_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is an average over all layers, but the tree runs on M5 and above.
set_wire_rc -clock -layer M5

# NETLISTS
# Taps, fill and decap carry no logic, so written netlists leave them out.
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

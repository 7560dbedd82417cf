set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/config/$level.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists partitions]} {
  foreach partition $partitions {
    read_lef [file join [file dirname $build] views $partition.lef]
  }
}
read_def $build/placed.def

# The picture shows the cells and macros without the power grid over them.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/placed.png

# One corner a session, so that each view gets its own corner's delays. The views are written from
# the level's SDC without its driving cells, which would otherwise count into every arc.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
# A partition that is not routed yet gives views from its global route.
set input final.odb
if {![file exists $::env(BUILD_DIR)/$input]} {
  set input groute.odb
}
set ::clock_tree_built 1
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set sdc $build/views_$corner.sdc
set source [open flow/sdc/$level.sdc]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $target $line
  }
}
close $source
close $target
source flow/scripts/open.tcl

if {$input eq "final.odb"} {
  read_spef $build/final.spef
} else {
  set_routing_layers -signal $routing_layers
  dict for {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
report_clock_skew -digits 1 > $build/views_${corner}_skew.rpt
write_timing_model -library_name ${level}_$corner -cell_name $level [file dirname $build]/views/${level}_$corner.lib

set input eco.odb
set corners {slow fast}
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# FILL
# Each threshold flavour has its own fillers, which keep its implant continuous along the row.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The router's checker runs once more on the filled rows.
check_routes $build/final_drc.rpt
set channel [open $build/final_drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# OUTPUTS
# The database and DEF go out before extraction, which drops the router's patches. The database
# takes its name once the GDS is written, so that make sees a finished stage only. The netlist
# leaves out taps and fill.
write_db $build/final.part.odb
write_def $build/final.def
write_verilog -remove_cells [physical_masters] $build/final.v

# REPORTS ON EXTRACTED WIRES
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
stage_reports final [dict create drc $drc unrouted_nets [unrouted_nets]]

# GDS
# The cells' layouts are the kit's, and the partitions' their own final GDS. The macros have no
# layout in the kit. A top whose partitions are not all routed gets no GDS.
set cells [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds]
set missing {}
if {[info exists partitions]} {
  foreach partition $partitions {
    set gds [file join [file dirname $build] $partition final.gds]
    if {[file exists $gds]} {
      lappend cells $gds
    } else {
      lappend missing $partition
    }
  }
}
if {[llength $missing]} {
  file delete -force $build/final.gds
  puts "no GDS written: [join $missing {, }] not routed"
} else {
  write_layout_gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt $cells {fake.*} $build/final.gds
}
file rename -force $build/final.part.odb $build/final.odb

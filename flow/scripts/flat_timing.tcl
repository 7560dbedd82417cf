set input $::env(FLAT_INPUT)
set output $::env(FLAT_OUTPUT)
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set name ${mode}_$corner
set started [clock seconds]
file mkdir $output
file delete -force $output/$name.summary $output/${name}_setup.rpt $output/${name}_hold.rpt

# INPUTS
# Every level's routed netlist and parasitics must be there, or the session stops before it times anything.
set levels {fse_lane fse_front fse_tile}
set missing {}
foreach level $levels {
  foreach file {final.v final.spef} {
    if {![file exists $input/$level/$file]} {
      lappend missing $input/$level/$file
    }
  }
}
if {[llength $missing]} {
  set channel [open $output/$name.summary w]
  puts $channel "missing_inputs [join $missing ,]"
  close $channel
  puts "missing input: [join $missing {, }]"
  exit 1
}

# LIBRARIES
# The macros have one view for every corner, and are read last because the first library sets the units.
set corner_libs {slow LIB_FILES fast FAST_LIB_FILES}
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# NETLISTS
foreach level $levels {
  read_verilog $input/$level/final.v
}
link_design fse_tile

# PARASITICS
# Each partition was extracted on its own, so its file is read into every instance of it. The
# boundary nets join at the partitions' pins.
set partitions {u_front fse_front u_lane0 fse_lane u_lane1 fse_lane u_lane2 fse_lane u_lane3 fse_lane}
read_spef $input/fse_tile/final.spef
dict for {instance level} $partitions {
  read_spef -path $instance $input/$level/final.spef
}

# ANNOTATION
# A driver whose net has no load gets no wire from extraction (unused macro outputs and carry
# pins, repair buffers left without loads), so only loaded nets count against the parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match {Found *} $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $pin_name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend unannotated $pin_name
  } else {
    incr unloaded
  }
}
set drivers [expr {[llength [get_pins -quiet -hierarchical -filter "direction == output && is_hierarchical == false"]] + [llength [all_inputs]]}]
set annotated_pct [expr {100.0 * ($drivers - $unloaded - [llength $unannotated]) / ($drivers - $unloaded)}]
puts "annotated: [expr {$drivers - $unloaded - [llength $unannotated]}] of [expr {$drivers - $unloaded}] loaded drivers\
  ([format %.3f $annotated_pct]%), $unloaded drivers without loads"
foreach pin_name [lrange $unannotated 0 19] {
  puts "  no parasitics: $pin_name"
}

# CONSTRAINTS
# The top's constraints with the clock as built, in the mode that SIGNOFF_MODE names. Port budgets
# count from the mean arrival over every register of the flat tile.
set ::clock_tree_built 1
read_sdc flow/sdc/fse_tile.sdc

# BOUNDARIES
# The worst path across each partition boundary, which the levels alone cannot see. The east units
# are the top's registers outside the partitions, so the lanes' write-back counts on its own.
proc boundary_pins {pattern direction} {
  set pins [get_pins -quiet $pattern -filter "direction == $direction"]
  if {![llength $pins]} {
    puts "missing input: no $direction pins match $pattern"
    exit 1
  }
  return $pins
}
set top_ends {}
foreach pin [all_registers -data_pins] {
  if {![regexp {^(u_front|u_lane\d)/} [get_full_name $pin]]} {
    lappend top_ends $pin
  }
}
set boundaries [dict create \
  front_to_lane [list -through [boundary_pins u_front/cmd_* output] -through [boundary_pins u_lane*/cmd_* input]] \
  lane_to_east [list -through [boundary_pins u_lane*/rsp_* output] -to $top_ends] \
  west_to_front [list -through [boundary_pins u_front/in_* input]] \
  lane_to_writeback [list -through [boundary_pins u_lane*/rsp_* output] -through [boundary_pins u_front/wb_* input]]]

# In shift, scan_en is data from its pin to the scan flops and clock gates of every level.
if {$mode eq "shift"} {
  dict set boundaries scan_enable [list -from [get_ports scan_en]]
}

# REPORTS
# The ten worst paths of each check, then one section for each boundary.
foreach {kind side} {setup max hold min} {
  set report $output/${name}_$kind.rpt
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 > $report
  dict for {boundary throughs} $boundaries {
    set channel [open $report a]
    puts $channel "\nBoundary $boundary\n"
    close $channel
    report_checks -path_delay $side {*}$throughs -format full_clock_expanded -digits 1 >> $report
  }
}

# SUMMARY
proc worst {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  if {[regexp {(-?[0-9.]+)\s*$} $text -> value]} {
    return $value
  }
  return na
}
proc total {side} {
  with_output_to_variable text {report_tns -$side -digits 1}
  if {[regexp {(-?[0-9.]+)\s*$} $text -> value]} {
    return $value
  }
  return na
}
set summary [dict create \
  setup_ps [worst max] \
  setup_tns_ps [total max] \
  hold_ps [worst min] \
  hold_tns_ps [total min] \
  loaded_drivers [expr {$drivers - $unloaded}] \
  unannotated_drivers [llength $unannotated] \
  unloaded_drivers $unloaded \
  annotated_pct [format %.3f $annotated_pct] \
  seconds [expr {[clock seconds] - $started}]]
set channel [open $output/$name.summary w]
dict for {key value} $summary {
  puts $channel "$key $value"
  puts "$key $value"
}
close $channel

if {[llength $unannotated]} {
  puts "[llength $unannotated] loaded nets have no parasitics"
  exit 1
}

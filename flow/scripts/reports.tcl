# STAGE REPORTS
# Each stage leaves its paths and a summary of one "key value" a line, in the same keys at every
# stage, so that scripts can compare stages and runs. A figure that a stage does not measure is na.
proc report_number {command pattern} {
  with_output_to_variable text $command
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return na
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {VIOLATED} $text]
}

# A signal net with two or more pins and no wire at all is unrouted.
proc unrouted_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc stage_reports {stage {figures {}}} {
  global build block dbu
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_limits.rpt
  report_clock_skew -digits 1 > $build/${stage}_skew.rpt

  set cells 0
  set area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set summary [dict create \
    stage $stage \
    wns_ps [report_number {report_worst_slack -max -digits 1} {(-?[0-9.]+)}] \
    tns_ps [report_number {report_tns -digits 1} {(-?[0-9.]+)}] \
    hold_wns_ps [report_number {report_worst_slack -min -digits 1} {(-?[0-9.]+)}] \
    hold_tns_ps [report_number {report_tns -min -digits 1} {(-?[0-9.]+)}] \
    limit_violations [limit_violations] \
    overflow na \
    drc na \
    unrouted_nets na \
    cell_area_um2 [format %.1f $area] \
    cells $cells \
    buffers $buffers \
    utilization_pct [report_number {report_design_area} {(\d+)% utilization}]]
  dict for {key value} $figures {
    dict set summary $key $value
  }
  set file [open $build/$stage.summary w]
  dict for {key value} $summary {
    puts $file "$key $value"
  }
  close $file
  puts "summary of $stage:"
  dict for {key value} $summary {
    puts "  $key $value"
  }
}

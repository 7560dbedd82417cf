set input 4_global.odb
source flow/scripts/open.tcl

# CHAIN PORTS
# The RTL leaves the scan inputs of this level unread and ties its scan outputs low, and each such
# pair of bits becomes one chain. Bits that the RTL wires through to a partition are left alone.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc constant_driver {net} {
  while {$net ne "NULL"} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$direction eq "in" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    dict set chain_inputs $bit $bterm
  }
  if {$direction eq "out" && $net ne "NULL" && [constant_driver $net] ne ""} {
    dict set chain_outputs $bit $bterm
  }
}
set bits [lsort -integer [dict keys $chain_inputs]]
if {$bits ne [lsort -integer [dict keys $chain_outputs]] || [llength $bits] != $scan_chains} {
  error "expected $scan_chains free scan_in and scan_out pairs, found inputs {$bits} and outputs {[lsort -integer [dict keys $chain_outputs]]}"
}

# FLOPS BY LOCATION
# The flops are cut into one band a chain by height, and each band is walked in a serpentine of
# 5 um rows, so that every link is short.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {int($y / 5.0)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  lappend chains [lmap flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $flop 0 }]
}

# STITCH
foreach bit $bits chain $chains {
  set previous [[dict get $chain_inputs $bit] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    [dict get $chain_inputs $bit] connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The tie and its buffer go once the output port is taken off them.
  set output [dict get $chain_outputs $bit]
  set old [$output getNet]
  $output connect $previous
  while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    set driver [driver $old]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
  puts "chain scan_in\[$bit\] -> [llength $chain] flops -> scan_out\[$bit\]"
}
write_db $build/5_stitch.odb

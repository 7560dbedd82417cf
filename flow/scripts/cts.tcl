set input placed.odb
set corners {slow fast}
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set_routing_layers -signal $routing_layers

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers, and
# hold repair would then pad every macro input. Their clock pins come off before the tree and go
# onto a register leaf of their own clock after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] macro clock pins off the tree"

# TREE
build_clock_tree $clock_max_skew

# Each macro pin gets a leaf buffer of its own, a twin of the leaf buffer whose registers lie
# nearest to it (clock gates are early and do not count), fed from the same net and placed at the
# pin. The macro is then clocked with the registers, and its long branch does not slow a leaf.
proc clock_leaves {root} {
  set leaves {}
  set todo [list [list $root 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [list [$output getNet] [expr {$inverted ^ [regexp {INV} [$master getName]]}]]
          }
        }
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc sinks_center {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr count
    }
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}
set leaves {}
set macro_buffers 0
foreach item $macro_clocks {
  lassign $item iterm root
  if {![dict exists $leaves $root]} {
    dict set leaves $root [lmap leaf [clock_leaves [$block findNet $root]] { list $leaf {*}[sinks_center $leaf] }]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_buffer ""
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  # Where the registers that read a macro sit on earlier leaves than the macro's neighbours, the
  # macro's twin is fed one buffer level higher (macro_clock_lead), so that the read data leaves it
  # earlier. The macro's inputs then gain hold and lose setup by the same amount.
  if {[info exists macro_clock_lead] && $macro_clock_lead} {
    set upper [$feed getFirstOutput]
    if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
      set feed [[[$upper getInst] findITerm A] getNet]
    }
  }
  set name [format "clkbuf_macro_%d" [incr macro_buffers]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/%s on %s beside %s, whose registers are %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$leaf_buffer getName] [expr {$best_distance / $dbu}]]
}

# INPUT REGISTERS AT THE MEAN ARRIVAL
# Most registers hang behind clock gates, whose insertion sets the mean arrival, while the port
# registers mostly hang on free leaves and come early, where sign-off holds them within 5% of the
# period of the mean, and routing moved some by another 15 ps. The early input registers of each
# leaf get a leaf buffer of their own, which brings them near the mean. Output registers stay early,
# which their 150 ps inside can use.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
proc port_registers {net direction} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ($direction eq "OUTPUT")} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] != ($direction eq "OUTPUT")} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set ports_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getIoType] ne "INPUT" || [regexp {^(clk|scan_)} [$bterm getName]]} {
    continue
  }
  foreach inst [port_registers [$bterm getNet] [$bterm getIoType]] {
    dict set ports_registers [$inst getName] $inst
  }
}
set arrivals [dict get [::clock_arrival::sinks [lindex [all_clocks] 0]] slow]
set mean [::clock_arrival::mean $arrivals]
set early {}
dict for {pin arrival} $arrivals {
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  if {[dict exists $ports_registers $name] && $arrival - $mean < -$port_early} {
    set inst [dict get $ports_registers $name]
    dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set port_buffers 0
dict for {leaf members} $early {
  set x 0.0
  set y 0.0
  set pins {}
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double($dbu * [llength $members])}]
    set y [expr {$y + $inst_y / double($dbu * [llength $members])}]
    lappend pins [get_pins [$inst getName]/CLK]
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_port_[incr port_buffers] -net_name clknet_port_$port_buffers
  [[[lindex $members 0] findITerm CLK] getNet] setSigType CLOCK
}
puts [format "mean clock arrival %.1f ps, %d of %d input registers early, on %d leaves that get a leaf buffer" \
    $mean [llength [concat {*}[dict values $early]]] [dict size $ports_registers] $port_buffers]
global_connect
detailed_placement

# PARTITION CLOCK PINS
# The tree builder balances a partition by its model's clock paths, and in run r08 left the
# partitions' port registers 35 to 59 ps ahead of the top's registers that face them, which only flat
# timing sees. Each partition's clock pin gets buffers in a chain, beside the leaf that drives it,
# until its port registers, at the insertion that the clock report measured on the routed partition,
# meet the mean of the top's registers on its pins. Buffers and wires scale apart between corners,
# so the chain aims at the mean of the slow and the fast corner's shortfall.
if {[info exists partitions]} {
  proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no rising arrival of clk at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2.0}
  }
  proc both_corners {pin} {
    expr {([arrival $pin slow] + [arrival $pin fast]) / 2.0}
  }
  proc figure_of {file key} {
    if {![file exists $file]} {
      error "no clock figures of the partition: $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$key (-?\[0-9.\]+)$" $text -> value]} {
      error "$file has no figure $key"
    }
    return $value
  }
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    error "[$net getName] has no driver"
  }

  # The platform's wire values price the top's long clock wires well above their extracted delay
  # (571 against 494 ps of mean arrival in run r08) and the short way to a clock pin less so, and a
  # chain built on them left the partitions late. The estimate with the extraction rules comes
  # closer, though the routed clock pins still came 10 to 15 ps earlier than it foretold, so the
  # partitions stay somewhat early. It serves the chains alone, and the platform's values come back
  # after them, since repair on it ended 10 ps worse after routing, with a long ECO.
  use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  estimate_parasitics -placement
  set arrivals {}
  dict for {corner pins} [::clock_arrival::sinks [lindex [all_clocks] 0]] {
    dict for {pin time} $pins {
      dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] $corner $time
    }
  }
  set lacking {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partitions} {
      continue
    }
    set name [$inst getName]
    set into {}
    set from {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[regexp {/(clk|scan_en)$} [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend into $pin
      } else {
        lappend from $pin
      }
    }
    set facing {}
    foreach pin [concat [get_fanin -to $into -startpoints_only] [get_fanout -from $from -endpoints_only]] {
      if {![get_property $pin is_port]} {
        set cell [string map {\\ {}} [get_full_name [$pin instance]]]
        if {[dict exists $arrivals $cell]} {
          dict set facing $cell 1
        }
      }
    }
    if {![dict size $facing]} {
      error "no register of the top faces $name"
    }
    set lack 0.0
    foreach corner {slow fast} {
      set times [lmap cell [dict keys $facing] { dict get $arrivals $cell $corner }]
      set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set insertion [figure_of [file join [file dirname $build] views clock ${master}_$corner.txt] port_mean_ps]
      set pin_arrival [arrival [get_pins $name/clk] $corner]
      set lack [expr {$lack + ($target - $pin_arrival - $insertion) / 2.0}]
      puts [format "%s at the %s corner: top registers on its pins at %.1f ps, its clock pin at %.1f ps, its port registers %.1f ps after it" \
          $name $corner $target $pin_arrival $insertion]
    }
    dict set lacking $inst $lack
  }

  # A buffer comes out again when it overshoots by more than the chain was short before it.
  set partition_buffers 0
  dict for {inst lack} $lacking {
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]
    set start [both_corners [get_pins $name/clk]]
    set short $lack
    set chain 0
    while {$short > 0} {
      lassign [[driver_of [$clock_pin getNet]] getLocation] x y
      insert_buffer -buffer_cell $partition_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_partition_[incr partition_buffers] -net_name clknet_partition_$partition_buffers
      [$clock_pin getNet] setSigType CLOCK
      estimate_parasitics -placement
      set after [expr {$lack - ([both_corners [get_pins $name/clk]] - $start)}]
      if {-$after > $short} {
        set net [$clock_pin getNet]
        set buffer [driver_of $net]
        set feed [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr partition_buffers -1
        estimate_parasitics -placement
        break
      }
      set short $after
      incr chain
    }
    puts [format "%s: %.1f ps short over both corners, %d buffers add %.1f ps" $name $lack $chain \
        [expr {[both_corners [get_pins $name/clk]] - $start}]]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  global_connect
  detailed_placement
}

# SCAN ORDER BY CLOCK ARRIVAL
# A chain link from a register to a later-clocked one misses hold in shift, and padding every such
# link took about one hold buffer a register. Each chain keeps its registers but takes them column
# by column of scan_column um from west to east, so that no link crosses the die, and within a
# column leaf by leaf of the clock tree, from the latest leaf to the earliest in steps of scan_step
# (nearest first within a step), and in a serpentine of 5 um rows within a leaf. Only the one link
# into each next column can go to a register clocked more than a step later.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Repair may have put buffers and inverter pairs on the chain ports and links, so the walk looks
# through them and takes an SI or scan_out only behind an even count of inverters.
proc behind_buffers {net test} {
  set todo [list [list $net "" 0]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net first inverted
    if {[dict exists $seen "[$net getId] $inverted"]} {
      continue
    }
    dict set seen "[$net getId] $inverted" 1
    if {!$inverted} {
      foreach bterm [$net getBTerms] {
        if {[{*}$test bterm $bterm]} {
          return [list $bterm [expr {$first eq "" ? $bterm : $first}]]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {!$inverted && [{*}$test iterm $iterm]} {
        return [list $iterm [expr {$first eq "" ? $iterm : $first}]]
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend todo [list [$output getNet] [expr {$first eq "" ? $iterm : $first}] \
              [expr {$inverted ^ [regexp {INV} [$master getName]]}]]
        }
      }
    }
  }
  return {}
}
proc is_scan_input {kind object} {
  expr {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"}
}
proc is_scan_output {kind object} {
  expr {$kind eq "bterm" && [string match scan_out* [$object getName]]}
}
set reordered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set found [behind_buffers [$bterm getNet] is_scan_input]
  if {![llength $found]} {
    continue
  }
  set head [[lindex $found 0] getNet]
  while {[llength $found]} {
    set inst [[lindex $found 0] getInst]
    lappend chain $inst
    set found [behind_buffers [[$inst findITerm QN] getNet] is_scan_input]
  }
  if {![llength [behind_buffers [[[lindex $chain end] findITerm QN] getNet] is_scan_output]]} {
    error "the chain from [$bterm getName] breaks after [llength $chain] registers"
  }

  set groups {}
  foreach inst $chain {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set arrival 0.0
    set x 0.0
    set y 0.0
    set serpentine {}
    foreach inst $members {
      set arrival [expr {max($arrival, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x / double([llength $members])}]
      set y [expr {$y + $inst_y / double([llength $members])}]
      set row [expr {int($inst_y / ($dbu * 5.0))}]
      lappend serpentine [list $inst $row [expr {$row % 2 ? -$inst_x : $inst_x}]]
    }
    set members [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $serpentine]] { lindex $item 0 }]
    set row [expr {int($y / ($dbu * 5.0))}]
    lappend keyed [list $members [expr {-int(floor($arrival / $scan_step))}] $row [expr {$row % 2 ? -$x : $x}] \
        [expr {int($x / ($dbu * $scan_column))}]]
  }
  set order [lsort -integer -index 4 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]]]
  set order [concat {*}[lmap item $order { lindex $item 0 }]]

  # The last register stays last. Repair may have put its scan_out path behind a buffer that also
  # drives functional loads, so moving that path to another register would change the function.
  set last [lindex $chain end]
  set order [lsearch -all -inline -exact -not $order $last]
  lappend order $last

  # Only the SI pins move; the functional loads of QN stay.
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  incr reordered
}
puts "$reordered scan chains in order of clock arrival"

# Buffers that fed only the old links now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "$removed buffers without a load removed"

# REPAIR ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which the SDC reads from the tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
stage_reports cts
write_db $build/cts.odb

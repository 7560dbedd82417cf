set input final.odb
set corners {slow fast}
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set frozen_build $build
set build $::env(ECO_DIR)
source $build/patch.tcl
set_routing_layers -signal $routing_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
use_extraction_rules $rules
set db [ord::get_db]

# M9 PIECES
source eco/m9_pieces.tcl

# START STATE
# Every cell of release 1.0 keeps its place: it is locked through every legalization and repair
# below and set back to its own status at the end.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental

# NEW CELLS AND NETS
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch net $name is not in the database"
  }
  return $net
}

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "patch net $name already exists"
  }
  odb::dbNet_create $block $name
}
# The database keeps the bus brackets of synthesized names escaped, as the netlist writer and the
# parasitics expect, so the new cells' names are escaped the same way. Lookups take either form.
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot create $name ($master_name)"
  }
  lappend new_cells [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}

# The clock gate takes the ungated net of the nearest east strip clock gate, which the repair
# may buffer. Every other clock pin of the patch hangs below the new gate.
set touched {}
set clock_pins {}
foreach pin $eco_pins {
  lassign $pin inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  if {$net_name eq "clk"} {
    lappend clock_pins $iterm
    continue
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# MOVED PINS
# A register whose D function changed takes the new cone, and what fed it before is swept below. The
# loads of a rectified net move onto the rectification's last gate.
foreach move $eco_moves {
  lassign $move inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "moved pin $inst_name/$pin_name is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# FIRST PLACES
# A small quadratic placement of the new cells alone: each one moves to the weighted centre of the
# cells it shares nets with, a net of n pins weighing 1/(n-1) for each pair, and the cells of release
# 1.0 stay where they are. A chain of new cells then lies along the line between the placed cells that
# it joins, where centres of the placed neighbours alone drew some cells to one far end.
proc center_of {places} {
  set x 0.0
  set y 0.0
  set total 0.0
  foreach {place weight} $places {
    set x [expr {$x + $weight * [lindex $place 0]}]
    set y [expr {$y + $weight * [lindex $place 1]}]
    set total [expr {$total + $weight}]
  }
  list [expr {round($x / $total)}] [expr {round($y / $total)}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set neighbours {}
foreach inst $new_cells {
  set name [$inst getName]
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] < 2} {
      continue
    }
    set weight [expr {1.0 / ([llength $pins] - 1)}]
    foreach other $pins {
      set peer [[$other getInst] getName]
      if {$peer ne $name} {
        lappend list $peer $weight
      }
    }
  }
  dict set neighbours $name $list
}
foreach inst $new_cells {
  set fixed {}
  foreach {peer weight} [dict get $neighbours [$inst getName]] {
    if {[dict exists $start_status $peer]} {
      lappend fixed [dict get $placed $peer] $weight
    }
  }
  if {[llength $fixed]} {
    dict set placed [$inst getName] [center_of $fixed]
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_cells {
    set places {}
    foreach {peer weight} [dict get $neighbours [$inst getName]] {
      if {[dict exists $placed $peer]} {
        lappend places [dict get $placed $peer] $weight
      }
    }
    if {[llength $places]} {
      dict set placed [$inst getName] [center_of $places]
    }
  }
}

# A new clock gate stands at the centre of the flops it drives.
foreach name $eco_clock_gates {
  set places {}
  foreach iterm [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
    set peer [[$iterm getInst] getName]
    if {$peer ne $name && [dict exists $placed $peer]} {
      lappend places [dict get $placed $peer]
    }
  }
  if {[llength $places]} {
    dict set placed $name [center_of [concat {*}[lmap place $places {list $place 1.0}]]]
  }
}

set x_sum 0.0
set y_sum 0.0
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set center [list [expr {$x_sum / [llength $new_cells]}] [expr {$y_sum / [llength $new_cells]}]]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {insts place} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    set d [distance [$inst getLocation] $place]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# CLOCK
set east_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_(assembly|output)\.} [$inst getName]]
      && [dict exists $start_status [$inst getName]]} {
    lappend east_gates $inst
  }
}
if {![llength $east_gates]} {
  error "no east strip clock gate found"
}
set sibling [nearest $east_gates $center]

# A new flop on the ungated clock takes the leaf of the nearest flop of release 1.0 whose clock
# comes from the clk pin through tree buffers alone. A leaf below a clock gate's tree is also driven
# by a buffer, so the path is followed up to the pin.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc ungated_leaf {net} {
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  for {set level 0} {$level < 64} {incr level} {
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    set driver [driver_iterm $net]
  }
  return 0
}
set leaf_flops {}
set ungated {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]]
      && [regexp {^u_(assembly|output)\.} [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $ungated [$net getName]]} {
      dict set ungated [$net getName] [ungated_leaf $net]
    }
    if {[dict get $ungated [$net getName]]} {
      lappend leaf_flops $inst
    }
  }
}
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set neighbour [nearest $leaf_flops [$inst getLocation]]
  if {$neighbour eq ""} {
    error "no flop of the east strip hangs on a tree leaf"
  }
  set net [[$neighbour findITerm CLK] getNet]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # The gate drives its 32 flops with no tree below it. The other gates sit high on the tree with
    # buffers below them, so a gate beside them would clock its flops about 70 ps before the mean.
    # It takes the leaf of the nearest ungated flop instead, which puts its flops one gate after the
    # mean, and its sibling's size, which the tree builder chose for a leaf of that spread.
    $inst swapMaster [$sibling getMaster]
  }
  puts "[$inst getName] takes [$net getName] as [[$inst getMaster] getName], beside [$neighbour getName]"
  $iterm connect $net
  dict set touched [$net getName] 1
}

# SCAN ENABLE
# Each new flop and gate takes the scan_en leaf of the nearest flop of release 1.0.
set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]]} {
    lappend old_flops $inst
  }
}
foreach inst $new_cells {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} {
    continue
  }
  set net [[[nearest $old_flops [$inst getLocation]] findITerm SE] getNet]
  $se connect $net
  dict set touched [$net getName] 1
}

# HOLD CHAINS BEHIND THE RECTIFICATIONS
# A rectification gate (eco_rect*) lengthens the shortest paths through it as well as the longest, and
# the registers behind it kept the hold buffers that release 1.0's repair gave the paths without it. Each
# chain of those hold buffers between a rectification and the first register behind it, through at most
# three gates of release 1.0, is taken out: its loads go back onto the net in front of it, and the sweep
# below removes its buffers. The hold repair on routes puts back what the paths now need.
proc is_hold_buffer {inst} {
  expr {[dict exists $::start_status [$inst getName]] && [string match hold* [$inst getName]]
        && [string match BUF* [[$inst getMaster] getName]]}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set bypassed {}
set frontier {}
foreach inst $new_cells {
  if {[string match eco_rect* [$inst getName]]} {
    lappend frontier [output_net $inst]
  }
}
for {set depth 0} {$depth <= 3 && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $bypassed [$inst getName]]} {
        continue
      }
      if {[is_hold_buffer $inst]} {
        set chain [list $inst]
        set last [output_net $inst]
        while {[llength [$last getITerms]] == 2} {
          set load {}
          foreach other [$last getITerms] {
            if {[$other isInputSignal]} {
              set load [$other getInst]
            }
          }
          if {$load eq {} || ![is_hold_buffer $load]} {
            break
          }
          lappend chain $load
          set last [output_net $load]
        }
        foreach load [$last getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
          }
        }
        foreach buffer $chain {
          dict set bypassed [$buffer getName] 1
        }
        dict set touched [$last getName] 1
        dict set touched [$net getName] 1
      } elseif {$depth < 3 && [dict exists $start_status [$inst getName]] && ![[$inst getMaster] isSequential]
                && ![[$inst getMaster] isBlock]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
  }
  set frontier [lsort -unique $next]
}
puts "took [dict size $bypassed] hold buffers off the paths behind the rectifications"

# DEAD CELLS
# Logic of release 1.0 that fed only the moved pins, and the hold buffers taken off above, now drive
# nothing and are removed, a cell at a time back through their inputs.
proc drives_nothing {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![dict exists $start_status [$inst getName]] || ![drives_nothing $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
          lappend next [$input_net getName]
          dict set touched [$input_net getName] 1
        }
      }
      lappend removed [$inst getName]
      set output [$iterm getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "removed [llength $removed] cells of release 1.0 that drove nothing"

# SCAN CHAINS
# The new flops are shared out over the top's chains in pairs, so that each chain keeps its inversion
# count, and each chain takes its share where it passes nearest to them, in front of one of its flops.
# The nets between two flops already run through scan hold buffers, so the new ones go in front of the
# second flop's SI.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master] && [[$inst getMaster] isBlock] == 0} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set top_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set chain {}
  set loads [scan_loads [$bterm getNet]]
  while {[llength $loads] == 1 && ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $chain]} {
    dict set top_chains $bit $chain
  }
}
if {[dict size $top_chains] != $scan_chains} {
  error "found [dict size $top_chains] top chains, expected $scan_chains"
}

set new_flops [lmap name $eco_registers {$block findInst $name}]
if {[llength $new_flops] % 2} {
  error "[llength $new_flops] new flops, an odd number, would change a chain's inversion count"
}
set shares {}
for {set pair 0} {$pair < [llength $new_flops] / 2} {incr pair} {
  dict incr shares [expr {$pair % $scan_chains}] 2
}
proc by_distance {insts place} {
  lmap item [lsort -real -index 1 [lmap inst $insts {list $inst [distance [$inst getLocation] $place]}]] {
    lindex $item 0
  }
}
set chain_lengths {}
set chain_index 0
foreach bit [lsort -integer [dict keys $top_chains]] {
  set chain [dict get $top_chains $bit]
  set share [expr {[dict exists $shares $chain_index] ? [dict get $shares $chain_index] : 0}]
  incr chain_index
  if {$share == 0} {
    continue
  }
  set after [nearest [lrange $chain 1 end] $center]
  set nearby [by_distance $new_flops [$after getLocation]]
  set group [lreverse [lrange $nearby 0 [expr {$share - 1}]]]
  set new_flops [lrange $nearby $share end]
  set si [$after findITerm SI]
  set previous [$si getNet]
  dict set touched [$previous getName] 1
  $si disconnect
  foreach flop $group {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $si connect $previous
  dict set touched [$previous getName] 1
  dict set chain_lengths $bit [expr {[llength $chain] + $share}]
  puts "chain scan_in\[$bit\]: $share new flops in front of [$after getName], [expr {[llength $chain] + $share}] flops"
}

# LEGALIZATION
set held_early {}
# Only the new cells are free to move.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# REPAIR ON PLACEMENT
# The patch's cells come from synthesis unsized and unbuffered, where release 1.0's cells had the
# placement-stage repair, so they get it here, on placement estimates, before any wire is drawn.
# Release 1.0's cells are held and locked, and so are the nets that the ECO did not touch: on
# placement estimates release 1.0's own paths read tens of picoseconds worse than on their routes,
# and the repair, left free, buffered them by the hundred.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_early $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]
      && [$net getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
foreach inst $held_early {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement

# ROUTING
# The touched nets lose their wires and are routed again, with everything else as it lies.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_details M2 [lindex [split $routing_layers -] end] $route_time_limit
extract_for_timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/eco_before_hold.rpt

# REPAIR
# Release 1.0's cells are held as they are, so the repair sizes only new cells and puts its
# buffers on free sites.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# The patch's cells start unsized and up to 75 um from their neighbours, so it takes more rounds
# than release 1.0's repair on routes.
set repair_rounds 6
repair_on_routes $repair_rounds $hold_margin $rules $route_time_limit
foreach inst $held {
  $inst setDoNotTouch 0
}

# BACK TO THE START STATUS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    lassign [dict get $start_status $name] status location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "$name moved from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus $status
  }
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_routes $build/final_drc.rpt
set channel [open $build/final_drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# RECORD
set file [open $build/eco_changes.txt w]
puts $file "removed [llength $removed]"
foreach name [lsort $removed] {
  puts $file "removed $name"
}
foreach name $eco_registers {
  puts $file "register $name"
}
dict for {bit length} $chain_lengths {
  puts $file "chain $bit $length"
}
close $file

# OUTPUTS
write_db $build/final.part.odb
write_def $build/final.def
write_verilog -remove_cells [physical_masters] $build/final.v
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
stage_reports final [dict create drc $drc unrouted_nets [unrouted_nets]]

set cells [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds]
foreach partition $partitions {
  lappend cells [file join [file dirname $frozen_build] $partition final.gds]
}
write_layout_gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt $cells {fake.*} $build/final.gds
file rename -force $build/final.part.odb $build/final.odb

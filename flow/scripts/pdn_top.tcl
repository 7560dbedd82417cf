# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the partitions' rails and M5 and M6 straps. The mesh over the whole tile
# is M8 and M9, and its M9 straps are the tile's supply pins. The stacks from the top's M6 straps
# to M9 keep to one column of cuts, because their M7 pad follows the cut array and the deck allows
# at most 0.64 um of M7 across. The core's M8 stays sparse, because the grid builder leaves out a
# stack wherever an M8 strap of the other net crosses it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 20.0 -offset 5.0

# West strip VSS strap
# Level with the front end, the west strip's M9 pair reaches a bump only through about 95 um of M9
# to the north and south bands. A second VSS strap stands between that pair and the front end, so
# that the front end's VSS straps can be carried over to it without crossing a VDD strap.
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 20.0 -offset 14.5 -number_of_straps 1 -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# The drop analysis draws a partition's current at the middle and at both ends of each of its M6
# supply pins. So every partition gets a pair of M7 straps at each of its edges and one on its
# middle line, with the others evenly between, at a pitch taken from its own width. The grid
# builder cuts the core's M8 away over a partition grid, so each partition carries its own M8
# straps, and the stacks go from the pins to M7, M8 and the core's M9.
set strap_width 0.544
set strap_spacing 0.5
set strap_edge 0.2
set strap_target 10.8
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
foreach cell {fse_lane fse_front} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "partition $cell not found"
  }
  set span [expr {[$master getWidth] / double($dbu) - 2 * $strap_edge - $strap_pair}]
  set half_pairs [expr {max(1, round($span / (2 * $strap_target)))}]
  set pitch [expr {round($span / (2 * $half_pairs) / 0.002) * 0.002}]
  define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell -halo $macro_halo -grid_over_boundary
  add_pdn_stripe -grid $cell -layer M7 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $strap_edge
  add_pdn_stripe -grid $cell -layer M8 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 1.0
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $cell -layers {M7 M8}
  add_pdn_connect -grid $cell -layers {M8 M9} -cut_pitch 0.114
}

# WEST STRIP BRIDGES
# The core's M8 is cut away over the front end's grid, so the front end's M8 straps, which reach the
# bump columns over the front end, are carried west to the strip's M9 strap of their net nearest the
# front end, each with a via onto it. The VSS straps go first and cross nothing. A VDD strap crosses
# the strip's VSS strap, so it is carried only where no VSS wire stands within the M8 spacing, and
# a VSS stack in its way gives way to it. Where a via of a stack or a core stub of the same net
# already stands on a bridge or within a cut spacing of its via, the bridge shares that via, because
# two cut arrays side by side break the V8 cut spacing. A core stub of the same net that ends less
# than the wide M8 spacing from a bridge is joined to it by a patch on the strap, because the router
# checks that spacing on one net too.
proc bridge_west_strip {net_name other_name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set front [$block findInst u_front]
  if {$front eq "NULL"} {
    error "u_front not found"
  }
  set edge [[$front getBBox] xMin]
  set bottom [[$front getBBox] yMin]
  set top [[$front getBBox] yMax]
  set net [$block findNet $net_name]
  set straps {}
  set column {}
  set stubs {}
  set cuts {}
  set samples {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
          if {[$box xMin] >= $edge} {
            lappend samples $box
          } else {
            lappend cuts $box
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8" && [$box xMin] >= $edge && [$box xMin] <= $edge + 2 * $micron &&
          [$box yMin] > $bottom && [$box yMax] < $top} {
        lappend straps [list $swire $box]
      } elseif {$layer eq "M8" && [$box xMax] <= $edge} {
        lappend stubs $box
      } elseif {$layer eq "M9" && [$box xMax] <= $edge} {
        if {$column eq {} || [$box xMax] > [lindex $column 1]} {
          set column [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {[llength $straps] == 0 || $column eq {}} {
    error "west strip bridge: no front end straps or no strip strap on $net_name"
  }
  lassign $column x0 x1

  # Other net's shapes west of the front end
  set other_wires {}
  set other_vias {}
  foreach swire [[$block findNet $other_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x0 || [$box xMin] >= $edge + 2 * $micron} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M6 M7 M8}} {
          lappend other_vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend other_wires $box
      }
    }
  }

  # Via of a front end strap and a core M9 strap
  set strap_height [expr {[[lindex $straps 0 1] yMax] - [[lindex $straps 0 1] yMin]}]
  set sample NULL
  foreach box $samples {
    if {[$box yMax] - [$box yMin] == $strap_height && [$box xMax] - [$box xMin] == $x1 - $x0} {
      set sample $box
      break
    }
  }
  if {$sample eq "NULL"} {
    error "west strip bridge: no M8 to M9 via of [expr {$x1 - $x0}] by $strap_height on $net_name"
  }
  set via [$sample getBlockVia]
  set origin [$sample getViaXY]
  set dx [expr {([$sample xMin] + [$sample xMax]) / 2 - [lindex $origin 0]}]
  set dy [expr {([$sample yMin] + [$sample yMax]) / 2 - [lindex $origin 1]}]

  # Bridges
  set spacing [expr {round(1.0 * $micron)}]
  set clearance [expr {round(0.5 * $micron)}]
  set wide_spacing [expr {round(1.5 * $micron)}]
  set carried 0
  set removed 0
  set patches 0
  set added 0
  set shared 0
  foreach strap $straps {
    lassign $strap swire box
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x2 [expr {[$box xMin] + $strap_height}]
    set blocked 0
    foreach wire $other_wires {
      if {[$wire xMax] > $x0 && [$wire xMin] < $x2 && [$wire yMax] > $y0 - $spacing && [$wire yMin] < $y1 + $spacing} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }

    # Other net's stacks in the way
    set in_way {}
    foreach cut $other_vias {
      if {[[[$cut getBlockVia] getBottomLayer] getName] ne "M6" && [$cut xMax] > $x0 && [$cut xMin] < $x2 &&
          [$cut yMax] > $y0 - $spacing && [$cut yMin] < $y1 + $spacing} {
        lappend in_way $cut
      }
    }
    foreach cut $in_way {
      if {[lsearch -exact $other_vias $cut] < 0} {
        continue
      }
      set centre [expr {([$cut yMin] + [$cut yMax]) / 2}]
      set left [$cut xMin]
      set right [$cut xMax]
      set kept {}
      foreach other $other_vias {
        set other_centre [expr {([$other yMin] + [$other yMax]) / 2}]
        if {[$other xMin] >= $left - $clearance && [$other xMax] <= $right + $clearance &&
            abs($other_centre - $centre) < $clearance} {
          odb::dbSBox_destroy $other
          incr removed
        } else {
          lappend kept $other
        }
      }
      set other_vias $kept
    }

    set layer [$box getTechLayer]
    odb::dbSBox_create $swire $layer $x0 $y0 $x2 $y1 STRIPE
    incr carried
    foreach stub $stubs {
      if {[$stub xMax] <= $x0 || [$stub xMin] >= $x1} {
        continue
      }
      if {[$stub yMin] > $y1 && [$stub yMin] - $y1 < $wide_spacing} {
        odb::dbSBox_create $swire $layer $x0 $y1 $x1 [$stub yMin] STRIPE
        incr patches
      } elseif {[$stub yMax] < $y0 && $y0 - [$stub yMax] < $wide_spacing} {
        odb::dbSBox_create $swire $layer $x0 [$stub yMax] $x1 $y0 STRIPE
        incr patches
      }
    }
    set near {}
    foreach cut $cuts {
      if {[$cut xMax] > $x0 && [$cut xMin] < $x1 && [$cut yMax] + $clearance > $y0 && [$cut yMin] - $clearance < $y1} {
        lappend near $cut
      }
    }
    if {[llength $near] == 0} {
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2 - $dx}] [expr {($y0 + $y1) / 2 - $dy}] STRIPE
      incr added
      continue
    }
    foreach cut $near {
      if {[$cut yMin] > $y1 || [$cut yMax] < $y0} {
        odb::dbSBox_create $swire $layer $x0 [expr {min($y0, [$cut yMin])}] $x1 [expr {max($y1, [$cut yMax])}] STRIPE
      }
    }
    incr shared
  }
  puts "west strip bridge: $carried of [llength $straps] $net_name straps carried to x = [expr {$x0 / double($micron)}] um,\
    $added vias added, $shared sharing a via, $patches stubs joined, $removed $other_name stack vias removed"
}

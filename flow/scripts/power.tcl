set input 1_floorplan.odb
source flow/scripts/open.tcl

# TAPS
# Rows stop a halo short of every macro, which keeps cells off the macro edges and pins.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# A channel between partitions is a hard placement blockage. Rows wholly inside one go, and so do
# the taps and end caps that reach into one, so that the channel holds wires only.
proc inside {box blockages} {
  foreach area $blockages {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}
proc overlaps {box blockages} {
  foreach area $blockages {
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      return 1
    }
  }
  return 0
}
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
foreach row [$block getRows] {
  if {[inside [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [overlaps [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
  }
}

# GRID
source flow/scripts/$pdn_script
pdngen
if {[info procs bridge_west_strip] ne ""} {
  bridge_west_strip VSS VDD
  bridge_west_strip VDD VSS
}

# VIAS AT MACRO PINS
# Where an M5 strap crosses a macro's supply bars right at its pin edge, the M4 pads of its vias end
# 37 nm from the wires on the M4 pins, under the 40 nm end spacing (M4.S.2). Those vias are removed,
# and the bars take their current from the next strap of the net.
set pin_spacing [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
set pin_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          set box [$iterm getBBox]
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
  }
  if {[llength $pins]} {
    set left [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set right [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    lappend pin_columns [list [expr {$left - $pin_spacing}] [expr {$right + $pin_spacing}] $pins]
  }
}
proc beside_pin {box columns spacing} {
  foreach column $columns {
    lassign $column left right pins
    if {[$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {[$box yMax] > $y0 && [$box yMin] < $y1 &&
          [$box xMax] + $spacing > $x0 && [$box xMin] - $spacing < $x1} {
        return 1
      }
    }
  }
  return 0
}
set near_pins {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4" && [beside_pin $box $pin_columns $pin_spacing]} {
        lappend near_pins $box
      }
    }
  }
}
foreach box $near_pins {
  odb::dbSBox_destroy $box
}
puts "removed [llength $near_pins] supply vias beside macro pins"

# SUPPLY PINS
# The rails reach the die edge, where the grid makes pins of them too. The pins are made again from
# the shapes on the supply pin layer alone, so the parent joins the grid there only.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $supply_pin_layer} {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}
write_db $build/2_power.odb

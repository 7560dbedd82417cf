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

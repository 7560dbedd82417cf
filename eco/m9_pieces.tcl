# M9 CHANNEL PIECES
# The grid builder's channel repair leaves short VDD straps on M9 in the channel east of the front
# end, and the power stage makes pins of them. Nothing depends on them for its connection, so they
# are removed with the vias onto them and the M8 stub that only they hold.
proc box_within {box area} {
  expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}
}
proc box_touches {box area} {
  expr {[$box xMin] <= [$area xMax] && [$box xMax] >= [$area xMin] && [$box yMin] <= [$area yMax] && [$box yMax] >= [$area yMin]}
}
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc supply_boxes {block} {
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}

set vdd [$block findNet VDD]
set die_height [[$block getDieArea] dy]
set boxes_before [supply_boxes $block]

# SHORT STRAPS
set pieces {}
set vias {}
set m8_wires {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      lappend vias $box
    } elseif {[[$box getTechLayer] getName] eq "M9" && [$box getDY] < $die_height} {
      lappend pieces $box
    } elseif {[[$box getTechLayer] getName] eq "M8"} {
      lappend m8_wires $box
    }
  }
}
if {[llength $pieces] != 11} {
  error "found [llength $pieces] short VDD straps on M9 instead of 11"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach piece $pieces {
    if {[box_touches $piece [$inst getBBox]]} {
      error "a short VDD strap on M9 lies over [$inst getName]"
    }
  }
}

# VIAS ONTO THEM
set piece_vias {}
set other_m8_vias {}
foreach via $vias {
  set layers [via_layers $via]
  set inside 0
  if {[lindex $layers 1] eq "M9"} {
    foreach piece $pieces {
      if {[box_within $via $piece]} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    lappend piece_vias $via
  } elseif {"M8" in $layers} {
    lappend other_m8_vias $via
  }
}

# M8 LEFT WITHOUT A VIA
set stubs {}
foreach wire $m8_wires {
  set held 0
  foreach via $piece_vias {
    if {[box_touches $via $wire]} {
      set held 1
      break
    }
  }
  if {!$held} {
    continue
  }
  set joined 0
  foreach via $other_m8_vias {
    if {[box_touches $via $wire]} {
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend stubs $wire
  }
}

# PINS
set pin_boxes {}
foreach bterm [$vdd getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach piece $pieces {
        if {[[$box getTechLayer] getName] eq "M9" && [$box xMin] == [$piece xMin] && [$box yMin] == [$piece yMin] &&
            [$box xMax] == [$piece xMax] && [$box yMax] == [$piece yMax]} {
          lappend pin_boxes $box
        }
      }
    }
  }
}
if {[llength $pin_boxes] != [llength $pieces]} {
  error "found [llength $pin_boxes] VDD pin boxes on the [llength $pieces] short straps"
}

# REMOVAL
set removed [concat $pieces $piece_vias $stubs]
foreach box $removed {
  odb::dbSBox_destroy $box
}
foreach box $pin_boxes {
  odb::dbBox_destroy $box
}
if {[supply_boxes $block] != $boxes_before - [llength $removed]} {
  error "supply shapes went from $boxes_before to [supply_boxes $block], not by [llength $removed]"
}
puts "removed [llength $pieces] short VDD straps on M9, [llength $piece_vias] vias onto them, [llength $stubs] M8 stubs and [llength $pin_boxes] pin boxes"
foreach name {VDD VSS} {
  check_power_grid -net $name
}

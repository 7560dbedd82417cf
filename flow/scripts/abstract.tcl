set input 2_power.odb
source flow/scripts/open.tcl

# The abstract blocks every layer that the partition uses over its whole area, so the top routes
# over it only on M7 and up, and reaches the pins at the edge and the M6 supply pins from M9.
write_abstract_lef -bloat_occupied_layers [file dirname $build]/views/$level.lef

# The obstructions come out 23 nm beyond the outline, where the straps and pins reach past the die
# edge, and the top's router then finds every wire at a pin too near them (5,600 markers along the
# lanes' pin edges). They are clipped to the outline.
set file [file dirname $build]/views/$level.lef
set channel [open $file]
set text [read $channel]
close $channel
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height
set clipped {}
set obstruction 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  }
  if {$obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line [format "%s%s %s %s %s%s" $head [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}] $tail]
  }
  lappend clipped $line
}
set channel [open $file w]
puts -nonewline $channel [join $clipped \n]
close $channel

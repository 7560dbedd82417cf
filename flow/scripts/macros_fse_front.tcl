# The directory macros stand in two rows of eight along the north and south edges, and the logic
# fills the band between them, level with the spine. Events enter at the west edge and commands
# leave at the east edge, both within that band.

# MACROS BY QUERY
set directory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend directory [$inst getName]
  }
}
set directory [lsort -dictionary $directory]
if {[llength $directory] != 16} {
  error "expected 16 directory macros, found [llength $directory]"
}
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]

# OUTLINE
# The width is set by four mirrored pairs. The height follows from the measured area, and the band
# must be tall enough for the command and write-back pins on the east edge (about 0.15 um a pin on
# each pin layer).
set pair_width [expr {2 * $ram_width + $pair_channel}]
set die_width [expr {4 * $pair_width}]
set east_pins [llength [get_ports {cmd_* wb_* clk}]]
set band [expr {$east_pins * 0.15 / [llength $pin_layers] + 2 * $macro_halo}]
set die_height [expr {max($core_area / $die_width, 2 * $ram_height + $band)}]
lassign [initialize_die $die_width $die_height] die_width die_height

# DIRECTORY ROWS
# The two ways of a pair face each other across one pin channel. The north row is flipped in y and
# the south row is not, so that every macro has its address and control pins next to the band.
set top [expr {$die_height - $ram_height}]
for {set pair 0} {$pair < 8} {incr pair} {
  set x [expr {($pair % 4) * $pair_width}]
  set left [lindex $directory [expr {2 * $pair}]]
  set right [lindex $directory [expr {2 * $pair + 1}]]
  if {$pair < 4} {
    place_macro -macro_name $left -location [list $x $top] -orientation R180
    place_macro -macro_name $right -location [list [expr {$x + $ram_width + $pair_channel}] $top] -orientation MX
  } else {
    place_macro -macro_name $left -location [list $x 0] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $ram_width + $pair_channel}] 0] -orientation R0
  }
}

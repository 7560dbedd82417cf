set input 2_power.odb
source flow/scripts/open.tcl

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and threshold. The library gives both only QN and
# the same function while SE is low, so D, CLK and QN keep their nets. SE joins scan_en, and SI
# stays open until the chains are stitched after global placement. The instance keeps its name,
# so the register still pairs with its RTL, and it stays in its fence.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Every flop must have a scan twin by now.
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "no scan twin: [$inst getName] [$master getName]"
    incr left
  }
}
if {$left} {
  error "$left flops have no scan twin"
}
write_db $build/3_scan.odb

# Scan flops: every flip-flop becomes the kit's scan flop
# scan_replace crashes on ASAP7, so each flop is rebuilt by hand under its own name
# with the same clock, data and output nets. SE joins scan_en here; SI is joined
# when the chains are stitched after placement.

set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] eq $scan_flop} continue
  if {[string match ICG* [$master getName]]} continue
  if {![string match DFFHQN* [$master getName]]} {
    error "flop [$inst getName] is a [$master getName], which has no scan twin in this flow"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to $scan_flop"

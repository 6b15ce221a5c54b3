# SCAN FLOP SWAP
# Every flop becomes its SDFH twin under the same name. SDFH has QN only, like the DFFHQN that it
# replaces, so the chains invert at every stage. SI loops back from QN until the chains are stitched.
set block [ord::get_db_block]
set scan_bterm [$block findBTerm scan_en]
if {$scan_bterm eq "NULL" || [$scan_bterm getNet] eq "NULL"} {
  error "scan_en has no net to drive the scan enables"
}
set scan_enable [$scan_bterm getNet]

set scan_twin [dict create \
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops"

# SCAN STITCHING
# Chains are cut by location from a serpentine walk over 10 um bands, one clock domain at a time,
# with lengths balanced within each domain. A chain never mixes clk and axi_clk flops.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  error "no clock port found behind [$net getName]"
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set location [$inst getLocation]
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [list $inst {*}$location]
}
if {[lsort [dict keys $domains]] ne {axi_clk clk}} {
  error "expected scan flops on clk and axi_clk, found [dict keys $domains]"
}

# chains per domain in proportion to its flops, at least one each
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set axi_chains [expr {max(1, round($chain_count * [llength [dict get $domains axi_clk]] / double($total)))}]
set chain_plan [list clk 0 [expr {$chain_count - $axi_chains}] axi_clk [expr {$chain_count - $axi_chains}] $axi_chains]

set band [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
foreach {domain first count} $chain_plan {
  set keyed {}
  foreach flop [dict get $domains $domain] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set length [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set chain [expr {$first + $k}]
    set members [lrange $ordered [expr {$k * $length / $count}] [expr {($k + 1) * $length / $count - 1}]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The port leaves its tie cell for the last flop's output net, and a tie left without loads goes.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    puts $report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report
puts "scan stitching: [dict size $domains] domains, $chain_count chains"

# SCAN CHAINS BY CLOCK LEAF
# The chains are cut again by clock leaf, the gate or leaf buffer that drives a flop. Flops are taken
# leaf by leaf, the leaves in a serpentine walk over 20 um bands of their centres and the flops of a
# leaf in a walk over 2 um bands, so that most shift hops join two flops of one leaf, whose clocks
# are equal but for the leaf's own wires. Each domain keeps its chain count and balanced lengths, and
# every chain keeps its ports.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set dbu_um [[ord::get_db_tech] getDbUnitsPerMicron]

proc clock_port_of {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "no clock port found behind [$net getName]"
}

proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item payload x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Follows a scan_in net through the single-load buffers that port buffering left, to the net that the
# first flop's SI takes.
proc through_buffers {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set loads [input_pins $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  error "buffer chain too long behind [$net getName]"
}

# The pin that takes a chain's last output: the A pin of the port's own buffer, or the port itself.
# Repeaters that repair laid from the old chain end lose their loads and go below, and the new end's
# wire is repaired again.
proc scan_out_pin {bterm} {
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [input_pins $net]]} {
    return $bterm
  }
  return [[$driver getInst] findITerm A]
}

# The source of every logic pin, followed back through buffers, to show that the new chains leave the
# logic as it was. Scan inputs and buffer inputs are left out.
# The depth limits only stop a loop: placement's scan_en tree has been over 100 buffers deep.
proc net_source {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    if {![is_buffer [$driver getInst]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "buffer chain too long behind [$net getName]"
}

proc logic_sources {} {
  set sources [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set source [net_source $net]
    foreach iterm [input_pins $net] {
      if {[[$iterm getMTerm] getName] eq "SI" || [is_buffer [$iterm getInst]]} continue
      dict set sources "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $source
    }
  }
  return $sources
}

set sources_before [logic_sources]

# LEAVES BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend domains [clock_port_of $leaf] [list [$leaf getName] $inst $x $y]
}
if {[lsort [dict keys $domains]] ne {axi_clk clk}} {
  error "expected scan flops on clk and axi_clk, found [dict keys $domains]"
}

set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set axi_chains [expr {max(1, round($chain_count * [llength [dict get $domains axi_clk]] / double($total)))}]
set chain_plan [list clk 0 [expr {$chain_count - $axi_chains}] axi_clk [expr {$chain_count - $axi_chains}] $axi_chains]

set same_leaf 0
set hops 0
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
foreach {domain first count} $chain_plan {
  set leaves [dict create]
  foreach flop [dict get $domains $domain] {
    lassign $flop leaf inst x y
    dict lappend leaves $leaf [list $inst $x $y]
  }
  set centres {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  set ordered {}
  foreach leaf [serpentine $centres [expr {20 * $dbu_um}]] {
    lappend ordered {*}[serpentine [dict get $leaves $leaf] [expr {2 * $dbu_um}]]
  }

  set length [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set chain [expr {$first + $k}]
    set members [lrange $ordered [expr {$k * $length / $count}] [expr {($k + 1) * $length / $count - 1}]]

    # A chain ends at its westmost end, since its last flop drives scan_out on the west edge in the
    # functional mode too, against 470 ps of external delay.
    if {[lindex [[lindex $members end] getLocation] 0] > [lindex [[lindex $members 0] getLocation] 0]} {
      set members [lreverse $members]
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set previous [through_buffers [$scan_in getNet]]
    set previous_leaf ""
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne ""} {
        incr hops
        incr same_leaf [expr {$leaf eq $previous_leaf}]
      }
      set previous_leaf $leaf
    }
    set tail [scan_out_pin $scan_out]
    $tail disconnect
    $tail connect $previous

    puts $report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report

# Buffers that the old chains left without loads go, in rounds for chains of them. The tree builder's
# dummy loads on the clock nets have no loads either and stay.
set removed 0
for {set round 0} {$round < 16} {incr round} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"} continue
    if {![llength [$output getBTerms]] && ![llength [input_pins $output]]} {
      lappend idle $inst $output
    }
  }
  if {![llength $idle]} break
  foreach {inst output} $idle {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

# No logic pin may see another source.
set changed 0
dict for {pin source} [logic_sources] {
  if {[dict exists $sources_before $pin] && [dict get $sources_before $pin] ne $source} {
    incr changed
    puts "scan re-cut changed the source of $pin from [dict get $sources_before $pin] to $source"
  }
}
if {$changed} {
  error "the scan re-cut changed the source of $changed logic pins"
}
puts [format "scan chains by clock leaf: %d of %d hops within one leaf, %d idle buffers removed" $same_leaf $hops $removed]

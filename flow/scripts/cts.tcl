set scripts [file dirname [info script]]
set build $::env(FLOW_BUILD)
set reports $build/reports
source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/report.tcl
read_corner_libraries {slow SS fast FF}
read_db $build/place.odb
source $scripts/layer_rc.tcl

# CONSTRAINTS
set ::scan_en_free 1
read_constraints sdc/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_repair_cells

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the twelve macros on a macro tree of their own, clocked far from the
# registers. Their clock pins leave the net here and join the register tree after it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clock pin"
  }
  lappend sram_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}
puts "detached [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins"

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK BALANCE
# The two clocks are synchronous, but each gets its own tree and the core tree is far deeper. A chain
# of buffers ahead of the AXI root brings its mean register arrival to the core's at the slow corner,
# since every AXI to core path would otherwise miss hold by the difference.
proc mean_gap {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}

set axi_port_net [[$block findBTerm axi_clk] getNet]
set axi_root [[lindex [$axi_port_net getITerms] 0] getInst]
lassign [$axi_root getLocation] root_x root_y
set balance_count 0
for {set round 0} {$round < 3} {incr round} {
  set gap [mean_gap]
  set count [expr {int(round($gap / 27.0))}]
  if {$count <= 0} break
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] axi_clock_balance_$balance_count]
    set net [odb::dbNet_create $block axi_clock_balance_$balance_count]
    $net setSigType CLOCK
    set root_input [$axi_root findITerm A]
    set feed [$root_input getNet]
    $root_input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $root_input connect $net
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    incr balance_count
  }
  estimate_parasitics -placement
}
puts [format "axi_clk balance: %d buffers, core minus AXI mean arrival %.1f ps" $balance_count [mean_gap]]

# EARLY SRAM BRANCHES
# Each macro gets a buffer of its own, fed from the tree path of the nearest leaf buffer of the
# register tree. It starts on that leaf buffer's input net and moves one level up or down a round
# until the pin arrives about early_ps before the mean register arrival at the slow corner. The
# macros then meet their 50 ps hold without delay cells and gain read time. The buffer sits at the
# tapped net's pin nearest the macro, so that the tree sees a short stub and the buffer drives the
# branch wire. A level whose nearest pin lies over 60 um away is not taken.
set early_ps 40.0
set sram_buffer BUFx12_ASAP7_75t_L

proc dbu_to_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match sram_clock_buffer_* [$inst getName]]}]
}

# The pin of a net nearest a point, skipping the SRAM branch buffers, as {distance_um x y}.
proc nearest_pin {net x y} {
  set nearest [list inf $x $y]
  foreach iterm [$net getITerms] {
    if {[string match sram_clock_buffer_* [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set distance [dbu_to_um [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    if {$distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

proc move_branch {buffer net x y} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  lassign [nearest_pin $net $x $y] distance pin_x pin_y
  $buffer setLocation $pin_x $pin_y
}

# Tree buffers that drive register clock pins.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create $root 1]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$net getFirstOutput] ne "NULL"} {
        dict set leaves [[$net getFirstOutput] getInst] 1
        continue
      }
      if {![is_tree_buffer $inst]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [dict exists $seen $next]} continue
      dict set seen $next 1
      lappend pending $next
    }
  }
  return [dict keys $leaves]
}

# Nets from a leaf buffer's output up to the tree root, leaf first.
proc tree_path {leaf} {
  set path [list [[$leaf findITerm Y] getNet]]
  set inst $leaf
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
    set inst [$driver getInst]
  }
  return $path
}

set branches {}
set leaves_of {}
set index 0
foreach {iterm root} $sram_clock_pins {
  set inst [$iterm getInst]
  set clock [[lindex [$root getBTerms] 0] getName]
  if {![dict exists $leaves_of $clock]} {
    dict set leaves_of $clock [leaf_buffers $root]
  }

  lassign [$iterm getAvgXY] found x y

  set nearest ""
  set nearest_distance inf
  foreach leaf [dict get $leaves_of $clock] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of $clock to feed [$inst getName]"
  }
  set path [tree_path $nearest]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  move_branch $buffer [lindex $path 1] $x $y
  $buffer setPlacementStatus PLACED
  lappend branches [list $iterm $clock $buffer $path 1 $x $y]
  incr index
}

# Each round measures every branch at its level and moves it one level toward the target, to a level
# not yet tried. Each branch then takes the level whose measured arrival came closest.
set tried {}
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set next_branches {}
  foreach branch $branches {
    lassign $branch iterm clock buffer path level x y
    set early [expr {[mean_clock_arrival $clock slow] - [pin_arrival $iterm]}]
    dict set tried [$buffer getName] $level $early
    set new_level $level
    if {$early < $early_ps - 10.0} {
      set new_level [expr {$level + 1}]
    } elseif {$early > $early_ps + 15.0} {
      set new_level [expr {$level - 1}]
    }
    if {$new_level < 0 || $new_level >= [llength $path] || [dict exists $tried [$buffer getName] $new_level] ||
        [lindex [nearest_pin [lindex $path $new_level] $x $y] 0] > 60.0} {
      set new_level $level
    }
    if {$new_level != $level} {
      move_branch $buffer [lindex $path $new_level] $x $y
      incr moved
    }
    lappend next_branches [list $iterm $clock $buffer $path $new_level $x $y]
  }
  set branches $next_branches
  if {!$moved} break
}

set settled 0
foreach branch $branches {
  lassign $branch iterm clock buffer path level x y
  set best $level
  dict for {candidate early} [dict get $tried [$buffer getName]] {
    if {abs($early - $early_ps) < abs([dict get $tried [$buffer getName] $best] - $early_ps)} {
      set best $candidate
    }
  }
  if {$best != $level} {
    move_branch $buffer [lindex $path $best] $x $y
    incr settled
  }
}
if {$settled} {
  estimate_parasitics -placement
}

set sram_report [open $reports/cts_sram_clock.txt w]
foreach branch $branches {
  lassign $branch iterm clock buffer
  set mean [mean_clock_arrival $clock slow]
  puts $sram_report [format "%-48s %-8s arrival %6.1f ps, %5.1f ps before the register mean, tap %s" \
    [[$iterm getInst] getName] $clock [pin_arrival $iterm] [expr {$mean - [pin_arrival $iterm]}] \
    [[[$buffer findITerm A] getNet] getName]]
}
close $sram_report
global_connect

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_constraints sdc/func.sdc
estimate_parasitics -placement
write_report $reports/cts_before_repair.txt {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
}

set hold_margin_ps $::env(HOLD_MARGIN_PS)
repair_timing -setup -skip_last_gasp
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
puts "hold repair added [expr {[llength [$block getInsts]] - $before_hold}] instances"
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

# REPORTS
write_report $reports/cts_timing.txt {
  report_clock_skew
  foreach corner {slow fast} {
    puts "mean register clock arrival at $corner: clk [format %.1f [mean_clock_arrival clk $corner]] ps,\
          axi_clk [format %.1f [mean_clock_arrival axi_clk $corner]] ps"
  }
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  foreach corner {slow fast} {
    puts "$corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -violators
}
write_report $reports/cts_area.txt {
  report_design_area
  report_cell_usage
}

write_db $build/cts.odb

set scripts [file dirname [info script]]
set build $::env(FLOW_BUILD)
set reports $build/reports
source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/report.tcl
source $scripts/extract.tcl
read_corner_libraries {slow SS typical TT fast FF}
read_db $build/route.odb
source $scripts/layer_rc.tcl

# ROUTED ECO
# The tree and the repairs before routing worked on estimated parasitics. Run 6 met setup and hold at
# global route, and its extracted sign-off then found hold 7.3 ps short at FF on 37 endpoints and signal
# slew 2.5 ps over at SS. This stage repairs signal slew, clock-leaf slew, hold and setup on the
# extracted parasitics, places only the new and resized cells, and routes the block again in detail on
# the kept global-route guides.

# Setup and hold by corner, and the slew violators. Clock-pin slew is measured by the project's own
# clock-tree check on the final layout.
proc timing_summary {title} {
  puts "== $title"
  foreach corner {slow typical fast} {
    puts "$corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
  }
  report_check_types -max_slew -max_capacitance -violators
}

# PARASITICS
# The routed database was extracted in a session of its own (flow/scripts/extract_spef.tcl), since
# extraction rewrites the wires that this session goes on to route around. Placement estimates come
# first, so that the nets that the repairs make get a wire load, and the SPEF then replaces the
# estimate of every net that it holds. The fillers go before the estimate, since the estimator stops
# the repairs (EST-0104) on edits made after it has run.
remove_fillers
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/route.spef
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets take the extracted mean clock arrival as
# sign-off does. Read before, the budgets took another reference register, and sign-off found hold
# 3.4 ps short at FF on two input paths (res_ready and scan_in[2]) that the ECO saw as met.
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints sdc/func.sdc
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]

write_report $reports/eco_before.txt {
  timing_summary "routed, extracted, before the ECO"
}

# CLOCK LEAF SLEW
# A leaf net of the tree whose worst register clock pin is over the limit (the highest slew over the
# loaded corners; the wire dominates, so it is within a few picoseconds of TT's) is split: a second
# buffer of the driver's master, fed from the driver's input net, takes the half of the sinks on the
# far side of the net's median, and sits at their centre.
set split_nets {}
proc split_clock_leaves {limit_ps} {
  global split_nets
  set block [ord::get_db_block]
  set over [dict create]
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set over [$net getName] $net
    }
  }
  set splits 0
  dict for {name net} $over {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} {
      puts "clock net $name is over $limit_ps ps but has no buffer driver to split"
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set median [lindex [lindex $high 0] $axis]
    set moved [expr {$driver_at < $median ? $high : $low}]
    incr splits
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$splits]
    set branch [odb::dbNet_create $block eco_clock_split_net_$splits]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    lappend split_nets $net
    puts [format "split clock net %s: %d of %d sinks to %s" $name [llength $moved] [llength $sinks] [$buffer getName]]
  }
  puts [format "clock leaves: worst register clock-pin slew %.1f ps, %d nets over %s ps, %d split" $worst [dict size $over] $limit_ps $splits]
  return $splits
}

# EDITS
# Each instance's master is noted first, so that the cells the repairs add or resize can be told
# from the rest.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock leaves first, so that hold is repaired on the tree as it will stand. A split is made in the
# database, which leaves the estimator out of step (EST-0104 in the next repair), so the estimate and
# the SPEF are read again after one.
if {[split_clock_leaves $::env(ECO_CLOCK_SLEW_PS)] > 0} {
  estimate_parasitics -placement
  foreach corner {slow typical fast} {
    read_spef -corner $corner $build/route.spef
  }
}

# Signal slew is repaired against 165 ps where the limit is 180 ps, since routing again moves the
# slews by a few picoseconds.
repair_design -slew_margin 8 -cap_margin 5

# Neither repair removes buffers or swaps pins: a cell whose master is unchanged keeps its wires, which
# would no longer match its nets.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5 -skip_buffer_removal

# Puts a delay cell in front of one load pin, beside it. insert_buffer stops in the detailed placer's
# legality check when the placer has not run in the session, so the cell is made through the database.
proc add_delay_cell {iterm cell name net_name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set load_net [odb::dbNet_create $block $net_name]
  $iterm disconnect
  $iterm connect $load_net
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $load_net
  lassign [$iterm getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

# Hold repair can leave a few endpoints, as the global-route stage of run 7 left scan inputs and a
# clock-gate enable 1 to 4 ps short. Each endpoint still short gets a delay cell at its pin, in up
# to three rounds: HB1xp67 where it is short by less than 8 ps, HB2xp67 where by more.
set hold_patches 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend short $pin [get_property $path slack]
  }
  if {![llength $short]} break
  foreach {pin slack} $short {
    set cell [expr {$slack > -8.0 ? "HB1xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
    incr hold_patches
    add_delay_cell [sta::sta_to_db_pin $pin] $cell eco_hold_$hold_patches eco_hold_net_$hold_patches
  }
}
puts "ECO: $hold_patches delay cells at hold endpoints that repair left"
repair_timing -setup -skip_last_gasp -max_buffer_percent 2 -skip_pin_swap -skip_buffer_removal
global_connect

# PLACEMENT OF THE CHANGED CELLS
# Every cell that the repairs neither added nor resized is locked while the detailed placer legalizes
# the others, so only those move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: [llength $changed] cells added or resized, $removed removed"
# A site of padding on each side keeps the changed cells from abutting the untouched ones, whose pin
# pads and access points the router would otherwise have to work around.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# The incremental global route gives the nets that the edits changed new guides; it finds those nets
# itself, from the database's changes since global_route -start_incremental.
global_route -end_incremental -verbose

# Every signal and clock wire is then removed, and the detailed router routes the whole block again on
# the kept guides and the new ones. Run 7's ECO routes that kept the untouched wires left 651 and 692
# markers after two passes where the new cells met their neighbours' pin pads, and then stopped with
# DRT-1231 on two untouched flop pins, even with the neighbours' nets rerouted and a site of padding on
# each new cell.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "ECO: wires of $rerouted nets removed for the full detailed route"

detailed_route -output_drc $reports/eco_drt_violations.rpt -verbose 1
set violations [detailed_route_num_drvs]

# FILLERS
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies
check_names

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

# REPORTS
extract_routed $build/reports/eco_after.spef {slow typical fast}
write_report $reports/eco_after.txt {
  timing_summary "after the ECO, extracted"
  puts "ECO: [llength $changed] cells added or resized, $removed removed, $rerouted nets routed again"
  puts "ECO: $hold_patches delay cells placed by hand at hold endpoints, [llength $split_nets] clock leaves split"
  split_clock_leaves 1000
  puts "detailed route violations: $violations"
}
write_report $reports/final_area.txt {
  report_design_area
  report_cell_usage
}
file delete $build/reports/eco_after.spef

if {$violations > 0} {
  error "the ECO's detailed route leaves $violations violations, see $reports/eco_drt_violations.rpt"
}

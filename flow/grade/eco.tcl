set scripts [file dirname [info script]]/../scripts
set build $::env(FLOW_BUILD)
set reports $build/reports
source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/report.tcl
source $scripts/extract.tcl
source [file dirname [info script]]/vt.tcl
source [file dirname [info script]]/slvt_swap.tcl
source [file dirname [info script]]/size_setup.tcl
source [file dirname [info script]]/eco_report.tcl
read_corner_libraries {slow SS typical TT fast FF}
read_slvt_libraries {slow SS typical TT fast FF}
read_db $build/route.odb
source $scripts/layer_rc.tcl

# ROUTED ECO
# Repairs signal slew, clock-leaf slew, hold and setup on the extracted layout, places only the new
# and resized cells and gives the changed nets new global-route guides. It writes the database with
# every old wire kept and the list of nets whose pins the edits changed or moved; the route session
# (flow/grade/eco_route.tcl) lays those nets again.

# PARASITICS
# The routed database was extracted in a session of its own (flow/scripts/extract_spef.tcl), since
# extraction rewrites the wires that a later session routes around. Placement estimates come first,
# so that the nets that the repairs make get a wire load, and the SPEF then replaces the estimate of
# every net that it holds. Without them revision B0's slew repair drove 63 um nets with delay cells.
# The fillers go before the estimate, since the estimator stops the repairs (EST-0104) on edits made
# after it has run.
remove_fillers
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/route.spef
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets take the extracted mean clock arrival as
# sign-off does. Read before, the budgets took another reference register, which hid 7 ps of hold
# on input paths in revision B0's ECO.
set ::scan_en_free 1
set ::clock_tree_built 1
read_grade_constraints
set_grade_repair_cells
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

# A net's pins with each pin's cell, master, place and orientation. A net whose signature differs after
# the edits has a pin that was added, removed, moved or resized, and must be routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set signatures [$net getName] [net_signature $net]
}
global_route -start_incremental

# PARASITICS OF THE UNCHANGED NETS
# A repair gives each net whose parasitics it invalidates a placement estimate, also where it leaves
# the net's pins as they were. The estimate of a long net exceeds its routed wire delay, and so hides
# hold misses: in revision B0's ECO on run 23's A0, the hold repair left a 60 um input net with an
# estimate 6 ps slower than its routed wire, saw the endpoint behind it at +4.6 ps, and sign-off found
# -3.2 ps at FF. After a clock leaf is split, before setup is sized, before hold is repaired and
# before the hold endpoints are judged, every net whose pins are the same pins by name, on a resized
# cell too, therefore takes the routed parasitics again, since its wires stand until the ECO's route;
# the nets that the edits made or whose pins they changed take their placement estimates. read_spef
# drops the parasitics of every net that its file does not hold, so the estimates are written
# (estimate_parasitics -spef_file, one file a corner) and merged into each corner's copy of the routed
# extraction in their nets' place (flow/scripts/spef_subset.py). Read without them, those nets had no
# wire at all: in run 24's second ECO, the slew repair's two 50 um repeater nets on req_valid's path
# read as bare pins, u_admission.ready_q's hold read -1.1 ps where it was +37.5 ps, the hold repair
# put a 59 ps delay cell on req_valid, and the routed layout missed setup by 25 ps at the admission
# clock gates' enables.
proc read_unchanged_parasitics {block signatures build scripts} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $signatures $name]
        || [lmap pin [dict get $signatures $name] {lindex $pin 0}] ne [lmap pin [net_signature $net] {lindex $pin 0}]} {
      lappend changed $name
    }
  }
  set drop [open $build/spef_drop.txt w]
  puts $drop [join $changed \n]
  close $drop
  estimate_parasitics -placement -spef_file $build/estimates.spef
  foreach corner {slow typical fast} {
    puts [exec $::env(PYTHON_EXE) $scripts/spef_subset.py --spef $build/route.spef \
            --drop $build/spef_drop.txt --estimates $build/estimates_$corner.spef \
            --out $build/route_unchanged.spef]
    read_spef -corner $corner $build/route_unchanged.spef
    file delete $build/estimates_$corner.spef $build/route_unchanged.spef
  }
  file delete $build/spef_drop.txt
  puts "ECO: [llength $changed] nets take their estimates; the others take the routed parasitics"
}

# Clock leaves first, so that hold is repaired on the tree as it will stand. The split is made in the
# database, which leaves the estimator out of step (EST-0104 in the next repair), so the parasitics
# are read again: the split nets and their new branches take estimates, the rest the routed ones.
if {[split_clock_leaves $::env(ECO_CLOCK_SLEW_PS)] > 0} {
  read_unchanged_parasitics $block $signatures $build $scripts
}

# Signal slew is repaired against 117 ps, 10% under the grade's 130 ps, since routing again moves the
# slews by a few picoseconds.
repair_design -slew_margin 10 -cap_margin 5

# Setup and the Vt swap come before hold, so that hold is repaired on the cells as they will stand.
# Neither repair removes buffers or swaps pins: a cell whose master is unchanged keeps its wires, which
# would no longer match its nets.
repair_timing -setup -skip_last_gasp -max_buffer_percent 2 -skip_pin_swap -skip_buffer_removal
set slvt_swapped [swap_paths_to_slvt $::env(GRADE_SLVT_MARGIN_PS) $::env(GRADE_SLVT_MAX_PCT) 2 ""]
read_unchanged_parasitics $block $signatures $build $scripts
set setup_sized [size_setup_paths 5 12]
puts "ECO: $setup_sized cells resized for setup"
# The sizing swaps masters in the database, after the estimator has run, which stops the next repair
# (EST-0104), so the parasitics are read again first.
read_unchanged_parasitics $block $signatures $build $scripts
report_wns
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 5 -max_buffer_percent 5 \
  -skip_buffer_removal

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

# HOLD BUFFERS THAT COST SETUP
# The hold repair is asked to keep 5 ps of setup. Every hold buffer that it added and that a setup
# path under that margin passes through is removed again; the delay-cell rounds below then treat each
# endpoint that is left short of hold at its own pin.
set costly {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] || ![string match hold* $name]} continue
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $name/Y]] 0]
  if {$path ne "" && [get_property $path slack] < 5.0} {
    lappend costly $name
  }
}
if {[llength $costly]} {
  remove_buffers {*}$costly
}
puts "ECO: [llength $costly] hold buffers removed for setup: $costly"

read_unchanged_parasitics $block $signatures $build $scripts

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
  # The new cells' nets take their estimates before the next round judges the endpoints.
  read_unchanged_parasitics $block $signatures $build $scripts
}
puts "ECO: $hold_patches delay cells at hold endpoints that repair left"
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

# The nets to lay again: every signal and clock net whose signature changed, and every new one.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    lappend touched $name
  }
}
set handle [open $reports/eco_touched_nets.txt w]
puts $handle [join [lsort $touched] \n]
close $handle
puts "ECO: [llength $touched] nets touched by the edits"

set handle [open $reports/eco_edits.txt w]
puts $handle "ECO: [llength $changed] cells added or resized, $removed removed, [llength $touched] nets touched"
puts $handle "ECO: $hold_patches delay cells placed by hand at hold endpoints, [llength $split_nets] clock leaves split"
puts $handle "ECO: $slvt_swapped cells swapped to SLVT, [slvt_share]"
close $handle

write_db $build/eco_placed.odb

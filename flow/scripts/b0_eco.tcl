set scripts [file dirname [info script]]
set build $::env(B0_BUILD)
set reports $build/reports
file mkdir $reports
source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/report.tcl
source $scripts/b0_summary.tcl
read_corner_libraries {slow SS typical TT fast FF}
read_db $::env(B0_START_DB)
source $scripts/layer_rc.tcl

set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Each instance's master is noted once the fillers are out, so that the cells the repairs add or resize
# can be told from the rest afterwards. The fillers go before the parasitics are read, since the
# estimator stops the repairs (EST-0104) on edits made after it has estimated.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The pins of each net, as a sorted list, to tell afterwards which nets the repairs changed.
proc net_pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set pins_before [net_pins $block]

# PARASITICS OF THE UNCHANGED NETS
# A repair gives each net whose parasitics it invalidates a placement estimate, also where it leaves
# the net's pins as they were. The estimate of a long net exceeds its routed wire delay, and so hides
# hold misses: in run 23's B0 the hold repair left fill_valid's 60 um input net (net10007) with an
# estimate 6 ps slower than its routed wire, saw u_mem_port.owed_q[0] at +4.6 ps, and sign-off found
# -3.2 ps at FF. Every net whose pins are unchanged therefore takes A0's extracted parasitics again
# before the hold endpoints are judged, and the nets that the repairs made or changed take their
# placement estimates. read_spef drops the parasitics of every net that its file does not hold, so
# the estimates are written (estimate_parasitics -spef_file, one file a corner) and merged into each
# corner's copy of A0's extraction in their nets' place (flow/scripts/spef_subset.py). Read without
# them, those nets had no wire at all: in the speed grade's ECO of run 24, two new 50 um repeater nets
# on req_valid's path read as bare pins, the hold repair put a 59 ps delay cell there, and the routed
# layout missed setup by 25 ps.
proc read_unchanged_parasitics {block pins_before build scripts} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  set drop [open $build/spef_drop.txt w]
  puts $drop [join $changed \n]
  close $drop
  estimate_parasitics -placement -spef_file $build/estimates.spef
  foreach corner {slow typical fast} {
    puts [exec $::env(PYTHON_EXE) $scripts/spef_subset.py --spef $build/a0.spef \
            --drop $build/spef_drop.txt --estimates $build/estimates_$corner.spef \
            --out $build/a0_unchanged.spef]
    read_spef -corner $corner $build/a0_unchanged.spef
    file delete $build/estimates_$corner.spef $build/a0_unchanged.spef
  }
  file delete $build/spef_drop.txt
  puts "B0: [llength $changed] nets take their estimates; the others take A0's extracted parasitics"
}

# A0 was extracted in a session of its own (flow/scripts/extract_spef.tcl), since extraction rewrites
# the wires that the router later works around. Placement estimates come first, so that the repairs
# estimate every net that they make or change; the SPEF then replaces the estimates of every net that
# it holds. Without them the new nets had no wire load: the slew repair drove 63 um nets with HB1
# delay cells, which came out at 284 ps once routed, and setup at SS lost 34 ps.
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/a0.spef
}

# CONSTRAINTS
# Read once the parasitics are in. The port budgets take as reference the register nearest the
# clock's mean arrival, chosen when the SDC is read: read before the parasitics, the SDC chose another
# register than sign-off does, and the ECO saw 7 ps more hold slack on fill_data paths than sign-off
# (run 9's first B0 sign-off: hold -2.5 ps at FF on 7 fill_data endpoints that the ECO had left).
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints sdc/func_b0.sdc

write_report $reports/eco_before.txt {
  timing_summary "A0, extracted, at the B0 constraints"
}

# FROZEN CLOCK TREE
# Every clock net and every cell that drives one (port buffers, tree buffers, clock gates) is kept as
# it is. The registers and macros at the leaves stay free, since hold repair buffers their data pins.
set clock_nets [sta::find_all_clk_nets]
set tree_cells [dict create]
foreach net $clock_nets {
  set_dont_touch [sta::find_net [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
foreach inst [dict values $tree_cells] {
  set_dont_touch [sta::find_instance [$inst getName]]
}
puts "B0: [llength $clock_nets] clock nets and [dict size $tree_cells] tree cells kept"

global_route -start_incremental

# SLEW
# Repaired against 117 ps where the SDC sets 130 ps, since the rerouted nets come out longer than
# their estimate when they detour around the new cells.
# The hold delay cells are weak drivers and are kept out of the slew repair.
# A clock gate's enable is a data pin, but the resizer buffers no net in front of a dont_touch load
# (RSZ-3006 on a descriptor gate's enable in run 23), so the gates are free during this repair. It
# resizes only drivers, and their clock outputs stay dont_touch nets.
set clock_gates {}
foreach inst [dict values $tree_cells] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates [sta::find_instance [$inst getName]]
  }
}
unset_dont_touch $clock_gates
set_dont_use {HB*_ASAP7*}
repair_design -slew_margin $::env(B0_SLEW_MARGIN_PCT) -cap_margin 5
unset_dont_use {HB*_ASAP7*}
set_dont_touch $clock_gates
# The hold repair sees A0's parasitics on the nets that the slew repair left as they were.
read_unchanged_parasitics $block $pins_before $build $scripts

# HOLD
# Repaired with scan_en free, so that the shift paths get their buffers too. No buffer removal or pin
# swap: a cell whose master is unchanged keeps its wires, which must still match its nets.
# A hold buffer may not take a path's setup slack below the setup margin.
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN_PS) -setup_margin $::env(B0_SETUP_MARGIN_PS) \
  -max_buffer_percent 1 -skip_buffer_removal

# The hold endpoints are judged on A0's parasitics wherever the pins are unchanged.
read_unchanged_parasitics $block $pins_before $build $scripts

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

# Endpoints that repair leaves under the margin, such as the data pins of a clock gate that it may not
# buffer, each get a delay cell at the pin, in up to three rounds.
set hold_patches 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$::env(B0_HOLD_MARGIN_PS) - 0.5}] \
                  -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend short $pin [get_property $path slack]
  }
  if {![llength $short]} break
  foreach {pin slack} $short {
    set cell [expr {$slack > -5.0 ? "HB1xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
    incr hold_patches
    add_delay_cell [sta::sta_to_db_pin $pin] $cell hold_b0_$hold_patches hold_b0_net_$hold_patches
  }
  # The new cells' nets take their estimates before the next round judges the endpoints. The cells are
  # made in the database after the estimator has run, which would also stop the setup repair below
  # (EST-0104) without this.
  read_unchanged_parasitics $block $pins_before $build $scripts
}
puts "B0: $hold_patches delay cells at hold endpoints that repair left"

# SETUP
# The registers are kept as well while setup is repaired, since a resized flop would change a sink of
# the frozen tree.
set registers [all_registers -edge_triggered]
set_dont_touch $registers
# Setup is repaired to the setup margin, since the new nets are timed on estimates until they are
# routed: on run 8's database, with no estimates for them, setup at SS came out 2 ps short.
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN_PS) -skip_last_gasp -max_buffer_percent 1 \
  -skip_pin_swap -skip_buffer_removal
unset_dont_touch $registers
global_connect

# PLACEMENT OF THE CHANGED CELLS
# Every cell that the repairs neither added nor resized is locked while the detailed placer legalizes
# the others, so only those move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach inst $changed {
  if {[dict exists $tree_cells [$inst getName]]} {
    error "the repairs changed the tree cell [$inst getName]"
  }
}
puts "B0: [llength $changed] cells added or resized, $removed removed"

# A new cell that abuts an old one joins its row of cells in the router's pin-access analysis, which
# can move the access points of the old cell's pins away from where its kept wires end. A site of
# padding on each side keeps every changed cell apart.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}

# CLOCK WIRES
# A changed cell whose pin lies under a clock net's M1 or M2 wire cannot be reached without a short,
# and clock nets keep their wires: run 9's B0 route ended on such a short at a new slew buffer's
# output. Every M1 and M2 shape of a clock net, and every V1 and V2 via on one, is therefore a
# placement blockage while the changed cells are legalized. The unchanged cells are locked, so only
# the changed ones are kept off those places.
set clock_blockages {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      lappend clock_blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
puts "B0: [llength $clock_blockages] clock-wire shapes on M1 and M2 block the changed cells"
detailed_placement
foreach blockage $clock_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# The wires of every net on a changed cell are removed, and the incremental global route gives those
# nets new guides. Every other net keeps its wires.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net $clock_nets {
  if {[dict exists $touched [$net getName]]} {
    error "clock net [$net getName] is on a changed cell"
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
puts "B0: [dict size $touched] nets on the changed cells lose their wires"

set handle [open $reports/eco_changed.txt w]
foreach inst $changed {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set handle [open $reports/eco_nets.txt w]
puts $handle [join [dict keys $touched] \n]
close $handle

write_db $build/eco_placed.odb

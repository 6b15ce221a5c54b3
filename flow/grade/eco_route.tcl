set scripts [file dirname [info script]]/../scripts
set build $::env(FLOW_BUILD)
set reports $build/reports
source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/report.tcl
source $scripts/extract.tcl
source [file dirname [info script]]/vt.tcl
source [file dirname [info script]]/fillers.tcl
source [file dirname [info script]]/eco_report.tcl
read_corner_libraries {slow SS typical TT fast FF}
read_slvt_libraries {slow SS typical TT fast FF}
read_db $build/eco_placed.odb
source $scripts/layer_rc.tcl

# ROUTE OF THE ROUTED ECO
# Lays again the nets that the ECO session (flow/grade/eco.tcl) touched, among the kept wires of all
# the others, on the guides of its incremental global route. GRADE_ECO_ROUTE picks the nets:
# - touched: the touched nets, and the nets of every pin that an earlier attempt's router named in
#   DRT-1231 (a pin without an access point) or in a violation left at its end, which make collects
#   in reports/eco_route_pins.txt and reports/eco_route_nets.txt;
# - full: every signal and clock net, as A0's routed ECO does. A0's run 7 and revision B0's first
#   route attempt stopped on DRT-1231 at untouched flop pins when only the changed nets were laid.
# The constraints are read here only so that an error in them stops the session before the route;
# nothing before the report times a path, and the report reads them again after its extraction.
set ::scan_en_free 1
set ::clock_tree_built 1
read_grade_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set mode $::env(GRADE_ECO_ROUTE)

# Removes a net's wires; returns 1 when it had any.
proc free_net {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Finds a net by name; the router's reports may spell an escaped name without its backslashes.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Reads a list file, one name a line; a missing file is an empty list.
proc read_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set names [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] ""]
  close $handle
  return $names
}

set freed 0
if {$mode eq "full"} {
  foreach net [$block getNets] {
    incr freed [free_net $net]
  }
  puts "ECO route: wires of $freed nets removed for the full detailed route"
} elseif {$mode eq "touched"} {
  set names [read_names $reports/eco_touched_nets.txt]
  if {![llength $names]} {
    error "no touched nets listed in $reports/eco_touched_nets.txt"
  }
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "touched net $name is not in the layout"
    }
    incr freed [free_net $net]
  }
  puts "ECO route: wires of $freed of [llength $names] touched nets removed"

  # Every net of a cell that a pin named by an earlier attempt belongs to, so that the cell's
  # neighbourhood of pins gets new access.
  set pin_nets 0
  foreach name [read_names $reports/eco_route_pins.txt] {
    set slash [string last / $name]
    set owner [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "no port for the pin $name"
      }
      incr pin_nets [free_net [$bterm getNet]]
      continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $owner]]
    }
    if {$inst eq "NULL"} {
      error "no instance for the pin $name"
    }
    foreach iterm [$inst getITerms] {
      incr pin_nets [free_net [$iterm getNet]]
    }
  }
  set marker_nets 0
  set unknown {}
  foreach name [read_names $reports/eco_route_nets.txt] {
    set net [find_net $name]
    if {$net eq "NULL"} {
      lappend unknown $name
      continue
    }
    incr marker_nets [free_net $net]
  }
  puts "ECO route: wires of $pin_nets more nets removed at pins that an earlier attempt named, $marker_nets in its violations"
  if {[llength $unknown]} {
    puts "ECO route: [llength $unknown] net names of earlier violations not found in the layout: [lrange $unknown 0 9]"
  }
  incr freed [expr {$pin_nets + $marker_nets}]
} else {
  error "GRADE_ECO_ROUTE is '$mode', not touched or full"
}

detailed_route -output_drc $reports/eco_drt_violations.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the ECO's detailed route leaves $violations violations, see $reports/eco_drt_violations.rpt"
}

# FILLERS
filler_placement $grade_fillers
global_connect
check_placement -verbose
check_supplies
check_names

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

# REPORTS
extract_routed $build/reports/eco_after.spef {slow typical fast}
# The constraints again, after the parasitics, so that the port budgets take the extracted mean clock
# arrival as sign-off does (as flow/grade/eco.tcl reads them). Read only before, run 20's report gave
# -3.78 ps of hold at FF on a scan input port path where sign-off gave +3.1 ps.
read_grade_constraints
write_report $reports/eco_after.txt {
  timing_summary "after the ECO, extracted"
  puts [string trim [join [read_names $reports/eco_edits.txt] \n]]
  puts "ECO route ($mode): wires of $freed nets removed and laid again"
  puts "ECO: [slvt_share]"
  puts "detailed route violations: $violations"
}
write_report $reports/final_area.txt {
  report_design_area
  report_cell_usage
}
file delete $build/reports/eco_after.spef

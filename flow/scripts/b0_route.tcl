set scripts [file dirname [info script]]
set build $::env(B0_BUILD)
set reports $build/reports
set marker_nets $reports/drt_marker_nets.txt
source $scripts/b0_layout.tcl

# LAYOUT FROM DEF
# The layout comes from the DEF and guides that flow/scripts/b0_route_prep.tcl wrote from the ECO's
# database. Read from that database, which holds the access points of A0's route, the router's
# writer crashed on the pins of the held nets (signal 11 in updateDbAccessPoints); a layout read from
# DEF holds none. The route needs no Liberty and no constraints.
read_platform_lefs
read_def $build/route_in.def
read_guides $build/route_in.guide
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Copies a net's wires into special wires of the net, shape for shape. The router reads a special
# wire of shape type NONE as a path whose ends extend by half its width, so that each held copy was
# half a width longer at both ends than the wire that it stands for; against those phantom ends the
# router laid new wires that broke corner spacing and end-of-line rules at the real ends (159 markers
# on run 9's spliced layout). A copy of any other shape type is read truncated, as the box itself,
# so the copies are COREWIRE.
proc hold_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
}

# HELD WIRES
# Every net that keeps its wires is made special for the route, with its shapes copied into special
# wires. The router then takes them as fixed shapes, computes no access to their pins and routes only
# the nets without wires. Afterwards the copies go and the nets are plain again.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  hold_wire $net
  $net clearGuides
  $net setSpecial
  lappend held $net
}

# The wire-path walk skips the router's patches (the DEF's RECT items), which
# flow/scripts/def_patches.py lists from the input DEF. They are added to the copies, or the router
# would lay new wires too close to them.
set tech [ord::get_db_tech]
set patches 0
set handle [open $build/route_patches.txt]
while {[gets $handle line] >= 0} {
  # Split as plain words, so that the backslashes of escaped names stay as the DEF reader keeps them.
  lassign [split $line] name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "patch on unknown net $name"
  }
  if {![$net isSpecial]} continue
  odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
  incr patches
}
close $handle
puts "B0: $patches patches added to the held wires"
set held_names [lmap net $held {$net getName}]
set held_clock [llength [lsearch -all [lmap net $held {$net getSigType}] CLOCK]]
puts "B0: [llength $held] nets held as special wires, $held_clock of them clock nets"

# DETAILED ROUTE
detailed_route -output_drc $reports/b0_drt_violations.rpt -droute_end_iter $::env(B0_DRT_END_ITER) -verbose 1
set violations [detailed_route_num_drvs]

# MARKERS
# A route that leaves markers stops here. The kept nets that the markers name are noted, and the
# next attempt routes them too.
if {$violations > 0} {
  set named {}
  foreach sources [marker_sources $reports/b0_drt_violations.rpt] {
    foreach name [source_nets $sources] {
      if {[lsearch -exact $held_names $name] >= 0 && [lsearch -exact $named $name] < 0} {
        lappend named $name
      }
    }
  }
  if {[llength $named]} {
    set handle [open $marker_nets a]
    puts $handle [join $named \n]
    close $handle
    error "the B0 detailed route leaves $violations violations; [llength $named] kept nets in them are noted for the next attempt"
  }
  error "the B0 detailed route leaves $violations violations, see $reports/b0_drt_violations.rpt"
}
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# OPENS
# The router counts spacing and shorts, not opens: every net that it was to route must have wires.
set handle [open $reports/route_nets.txt]
set unrouted {}
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
close $handle
if {[llength $unrouted]} {
  error "[llength $unrouted] nets were left without wires, such as [lrange $unrouted 0 4]"
}

# The router's writer dropped the regular wires of the held nets as well, so this layout carries only
# the routed nets' wires. flow/scripts/def_splice.py puts the kept nets' wires back from the input
# DEF, and flow/scripts/b0_finish.tcl completes the layout from the spliced DEF.
write_def $build/route_out.def

set build $::env(B0_BUILD)
set reports $build/reports
source [file dirname [info script]]/b0_layout.tcl

# ROUTING RULES ON THE SPLICED LAYOUT
# Run 8's first spliced layout had 131 corner-spacing and end-of-line markers, each between a routed
# net and a kept one, that the route itself had not reported: against the held copies the router does
# not enforce those rules. The router's own rule check runs here on the spliced layout, with every net
# plain. The kept nets in its markers are noted, and the next attempt routes them as well.
read_platform_lefs
read_def $build/route_spliced.def
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  error "the spliced layout has no GCell grid"
}
set report $reports/b0_drc.rpt
file delete $report
drt::check_drc -output_file $report -marker_name b0_drc
set category [$block findMarkerCategory b0_drc]
if {$category eq "NULL" || ![file exists $report]} {
  error "the rule check wrote no result"
}
set markers [$category getMarkerCount]
puts "B0: $markers markers on the spliced layout"

# Only markers between two nets, one of them routed, are judged. Read this way the check also gives
# markers that name kept nets alone, and markers that name one net alone, routed or kept: an 8 nm
# spacing "gap" inside one net, with end-of-line markers at the same place, where the DEF holds a
# wire across the gap (net10242 on run 9's spliced layout: an M2 wire from x 37.377 to 37.413 um,
# the marker from 37.391 to 37.399 um; 10 such gaps on routed nets and 119 on kept ones, and 610
# markers in all that named kept nets alone). The sign-off command's routing check reported none of
# those on run 8's spliced layout, where it reported 131 markers, each between a routed and a kept
# net, and it passes A0, whose wires give the same kind. They are counted and left.
set handle [open $reports/route_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle
set ours 0
set theirs 0
set single 0
set named {}
foreach all [marker_sources $report] {
  set nets [source_nets $all]
  set touches 0
  foreach name $nets {
    if {[dict exists $routed $name]} {
      set touches 1
    }
  }
  if {!$touches} {
    incr theirs
    continue
  }
  if {[llength $all] < 2} {
    incr single
    continue
  }
  incr ours
  foreach name $nets {
    if {![dict exists $routed $name] && [lsearch -exact $named $name] < 0} {
      lappend named $name
    }
  }
}
puts "B0: $ours markers between a routed net and another net, $single name one routed net alone, $theirs name only kept wires"
file delete $reports/b0_drc_left.txt
if {$ours == 0} {
  exit 0
}
if {[llength $named]} {
  set handle [open $reports/drt_marker_nets.txt a]
  puts $handle [join $named \n]
  close $handle
  error "the spliced layout has $ours markers between a routed net and another net; [llength $named] kept nets in them are noted for the next attempt"
}
# Markers between routed nets alone name no kept net that a next attempt could route, and the router,
# which judged those nets in its own session, left none there (run 9's third attempt: one corner
# spacing marker on M3, 0 router violations). They are left to the sign-off command's routing and drc
# checks, and listed in their own report.
set handle [open $reports/b0_drc_left.txt w]
puts $handle "$ours markers between routed nets, left to the sign-off command's routing and drc checks (see b0_drc.rpt)"
close $handle
puts "B0: $ours markers between routed nets alone are left to sign-off, see $reports/b0_drc_left.txt"

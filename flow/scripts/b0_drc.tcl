set build $::env(B0_BUILD)
set reports $build/reports
set platform $::env(PLATFORM_DIR)

# ROUTING RULES ON THE SPLICED LAYOUT
# Run 8's first spliced layout had 131 corner-spacing and end-of-line markers, each between a routed
# net and a kept one, that the route itself had not reported: against the held copies the router does
# not enforce those rules. The router's own rule check runs here on the spliced layout, with every net
# plain. The kept nets in its markers are noted, and the next attempt routes them as well.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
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

# Only markers that name a routed net are judged. Read this way the check also gives markers that
# name kept nets alone, most of them on one net, such as a port net at the die's edge or a clock net
# held to its non-default rule: 666 of 815 on run 8's first spliced layout, where the sign-off
# command's routing check reported 131 markers, every one naming a routed net. They are counted and
# left.
set handle [open $reports/route_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle
set ours 0
set theirs 0
set named {}
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line match sources]} continue
  set nets {}
  foreach source [split [string trim $sources]] {
    if {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    }
  }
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
  incr ours
  foreach name $nets {
    if {![dict exists $routed $name] && [lsearch -exact $named $name] < 0} {
      lappend named $name
    }
  }
}
close $handle
puts "B0: $ours markers name a routed net, $theirs name only kept wires"
if {$ours == 0} {
  exit 0
}
if {[llength $named]} {
  set handle [open $reports/drt_marker_nets.txt a]
  puts $handle [join $named \n]
  close $handle
  error "the spliced layout has $ours markers on routed nets; [llength $named] kept nets in them are noted for the next attempt"
}
error "the spliced layout has $ours markers on routed nets, see $report"

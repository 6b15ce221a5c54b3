set scripts [file dirname [info script]]
set build $::env(B0_BUILD)
set reports $build/reports
read_db $build/eco_placed.odb
set block [ord::get_db_block]

# This session frees the nets that the route must lay anew and hands the layout to the route's own
# session as DEF and guides. The router reads the layout from DEF there, since from a database that
# already holds access points its writer crashes on the pins of held nets (flow/scripts/b0_route.tcl).

# Removes a net's wires; returns 1 when it had any.
proc free_net {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# PINS WITHOUT ACCESS
# A pin that an earlier attempt named in DRT-1231 loses the wires of its net, which is then routed
# again from the access points that the router gives it now.
set access_pins $reports/drt_access_pins.txt
set access_nets 0
if {[file exists $access_pins]} {
  set handle [open $access_pins]
  foreach name [split [string trim [read $handle]] \n] {
    set slash [string last / $name]
    set owner [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $pin] getNet]
    } elseif {[$block findInst $owner] ne "NULL"} {
      set net [[[$block findInst $owner] findITerm $pin] getNet]
    } else {
      error "no instance for the pin $name"
    }
    incr access_nets [free_net $net]
  }
  close $handle
}
puts "B0: wires of $access_nets nets removed for pins without access"

# NETS IN MARKERS
# A kept net that an earlier attempt left in a marker beside the new wires is routed again too.
set marker_nets $reports/drt_marker_nets.txt
set freed 0
if {[file exists $marker_nets]} {
  set handle [open $marker_nets]
  foreach name [split [string trim [read $handle]] \n] {
    # Names come from the route session, which read DEF: a port net's name there keeps the DEF's
    # escapes, which the database's own name lacks.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker net $name is not in the layout"
    }
    incr freed [free_net $net]
  }
  close $handle
}
puts "B0: wires of $freed nets removed that earlier markers named"

# NETS BESIDE THE CHANGED CELLS
# With B0_FREE_UM above zero, the signal nets of every cell within that distance of a changed cell
# are routed again too. At zero (the default) only the changed cells' nets and the nets that markers
# name are routed.
set neighbours 0
if {$::env(B0_FREE_UM) > 0} {
  set free_distance [expr {round($::env(B0_FREE_UM) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set bucket [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set cells_at [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend cells_at "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
  }
  set handle [open $reports/eco_changed.txt]
  set changed_names [lmap line [split [string trim [read $handle]] \n] {lindex [split $line] 0}]
  close $handle
  foreach name $changed_names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $free_distance}]
    set y0 [expr {[$box yMin] - $free_distance}]
    set x1 [expr {[$box xMax] + $free_distance}]
    set y1 [expr {[$box yMax] + $free_distance}]
    for {set gx [expr {$x0 / $bucket - 1}]} {$gx <= $x1 / $bucket} {incr gx} {
      for {set gy [expr {$y0 / $bucket - 1}]} {$gy <= $y1 / $bucket} {incr gy} {
        if {![dict exists $cells_at "$gx,$gy"]} continue
        foreach inst [dict get $cells_at "$gx,$gy"] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
          foreach iterm [$inst getITerms] {
            incr neighbours [free_net [$iterm getNet]]
          }
        }
      }
    }
  }
}
puts "B0: wires of $neighbours nets removed beside the changed cells"

# Every net that the route lays must have guides, from A0's route or the ECO's incremental global
# route; a net with two or more pins, no wires and no guides would be left open.
set to_route {}
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend to_route [$net getName]
  if {![llength [$net getGuides]]} {
    puts "B0: net [$net getName] has neither wires nor guides"
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets to route have no guides"
}
set handle [open $reports/route_nets.txt w]
puts $handle [join $to_route \n]
close $handle
puts "B0: [llength $to_route] nets to route"

write_guides $build/route_in.guide
write_def $build/route_in.def

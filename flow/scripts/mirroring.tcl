# MIRRORING IN A FIXED ORDER
# The detailed placer's optimize_mirroring flips cells about their vertical axis where that shortens
# the nets they touch. It visits the nets longest first, but it takes them from a table keyed by
# object address and sorts them on length alone with a sort that is not stable, so nets of equal
# length come in an order that can change from one process to the next. The greedy pass over that
# order mirrored three cells otherwise in two clean rebuilds of the same placement (runs 11 and 12),
# and one cell otherwise in runs 9 and 11.
#
# mirror_cells runs the same greedy pass in a fixed order: nets by half-perimeter, longest first,
# and nets of equal length by net id, highest first. A net is left out when it is a supply or
# special net or has more than 100 instance pins, as in the tool. A cell is a candidate when it is a
# movable core cell with a pin on the edge of one of its nets' boxes, taken in the order in which the
# nets are visited; it stays mirrored when the summed half-perimeter of its nets does not grow.
#
# Either fixed order for equal lengths is as good as the other. Highest id first was taken because,
# on run 11's databases before mirroring, it gives run 11's placement and run 9's clock-tree stage
# (whose later stages equal run 11's byte for byte); lowest id first gives one cell otherwise in
# placement and run 12's clock-tree stage.

proc mirror_net_box {net} {
  set rect [$net getTermBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [expr {[$rect dx] + [$rect dy]}]]
}

proc mirror_y {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

proc mirror_cells {} {
  set block [ord::get_db_block]

  # Net boxes, and the nets left out.
  set order {}
  foreach net [$block getNets] {
    set sig [$net getSigType]
    set ignore($net) [expr {$sig eq "POWER" || $sig eq "GROUND" || [$net isSpecial]
                            || [llength [$net getITerms]] > 100}]
    set box($net) [mirror_net_box $net]
    lappend order [list [lindex $box($net) 4] [$net getId] $net]
  }
  set order [lsort -integer -decreasing -index 1 $order]
  # lsort is a merge sort, so it keeps the id order within equal lengths.
  set order [lsort -integer -decreasing -index 0 $order]

  # Candidates, in the order of their nets.
  set candidates {}
  foreach entry $order {
    set net [lindex $entry 2]
    if {$ignore($net)} continue
    lassign $box($net) x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)] || ![$inst isCore] || [$inst isFixed]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  # The greedy pass.
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      if {!$ignore($net)} {
        incr before [lindex $box($net) 4]
      }
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [mirror_y $orient]
    set saved {}
    set after 0
    foreach net $nets {
      if {$ignore($net)} continue
      if {![dict exists $saved $net]} {
        dict set saved $net $box($net)
        set box($net) [mirror_net_box $net]
      }
      incr after [lindex $box($net) 4]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
      dict for {net old} $saved {
        set box($net) $old
      }
    } else {
      incr mirrored
    }
  }
  puts "mirror_cells: [llength $candidates] candidates, $mirrored mirrored"
  return $mirrored
}

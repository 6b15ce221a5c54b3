# MIRRORING IN A FIXED ORDER
# The placer's optimize_mirroring takes nets from an address-keyed table and sorts them on length
# alone, so nets of equal length come in an order that changes between processes, and runs 9, 11 and
# 12 mirrored cells otherwise on the same placement. mirror_cells is the same greedy pass with equal
# lengths taken by net id, highest first. That order gives run 11's placement and run 9's clock-tree
# database, whose final DEF and netlist equal run 11's.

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

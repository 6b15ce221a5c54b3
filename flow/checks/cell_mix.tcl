set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
set hold_limit_pct $::env(HOLD_BUFFER_LIMIT_PCT)
set slvt_limit_pct $::env(SLVT_LIMIT_PCT)

read_db $database
set block [ord::get_db_block]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc area_um2 {master} {
  global um
  return [expr {[$master getWidth] * [$master getHeight] / ($um * $um)}]
}

# Fill, decap and tap cells count as neither cells nor area.
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# FLOORPLAN REGIONS
# The L is cut into its three quarters, and a hold buffer within 10 um of a macro is put to that macro.
set die [$block getDieArea]
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc region {x y} {
  global half_x half_y
  if {$x >= $half_x && $y >= $half_y} {
    return "notch"
  } elseif {$x < $half_x && $y >= $half_y} {
    return "west leg, north (banks 4 to 7, filter)"
  } elseif {$x >= $half_x} {
    return "east leg, south (banks 0 to 3, address unit)"
  }
  return "corner quadrant (translation, replay, walker, AXI)"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc nearest_macro {x y} {
  global macros um
  set best ""
  set best_distance [expr {10.0 * $um}]
  foreach macro $macros {
    set box [$macro getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $best_distance} {
      set best [$macro getName]
      set best_distance $distance
    }
  }
  return $best
}

# COUNTS
set cells 0
set cell_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set by_region {}
set by_macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "[$inst getName] is not placed"
  }
  incr cells
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }

  # repair names its hold buffers hold*, and the HB delay cells serve hold only
  if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
    lassign [$inst getLocation] x y
    dict incr by_region [region $x $y]
    set macro [nearest_macro $x $y]
    if {$macro ne ""} {
      dict incr by_macro $macro
    }
  }
}
if {!$cells} {
  error "no placed cells in $database"
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

# REPORT
set report [open $report_file w]
puts $report [format "cells %d, cell area %.1f um2" $cells $cell_area]
puts $report [format "hold buffers %d, area %.1f um2, %.2f%% of cell area (limit %s%%)" $hold $hold_area $hold_pct $hold_limit_pct]
puts $report [format "SLVT cells %d, %.2f%% of cells (limit %s%%)" $slvt $slvt_pct $slvt_limit_pct]
puts $report "\nhold buffers by region"
dict for {name count} $by_region {
  puts $report [format "  %6d  %s" $count $name]
}
puts $report "\nhold buffers within 10 um of a macro"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_macro] {
  puts $report [format "  %6d  %s" $count $name]
}
close $report
puts [format "hold buffers %.2f%% of cell area (%d), SLVT %.2f%% of cells" $hold_pct $hold $slvt_pct]

set failures {}
if {$hold_pct > $hold_limit_pct} {
  lappend failures "hold buffers take [format %.2f $hold_pct]% of the cell area"
}
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures "SLVT cells are [format %.2f $slvt_pct]% of all cells"
}
if {[llength $failures]} {
  error "[join $failures {, }], see $report_file"
}

set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
set limit_pct $::env(START_UTILIZATION_LIMIT_PCT)

read_db $database
set block [ord::get_db_block]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# L-SHAPED CORE
# The notch is the hard placement blockage that covers the die's northeast quarter. The L is the core
# less its overlap with the notch.
set core [$block getCoreArea]
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] &&
      [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no notch blockage found in $database"
}
set overlap_x [expr {max(0, min([$core xMax], [$notch xMax]) - max([$core xMin], [$notch xMin]))}]
set overlap_y [expr {max(0, min([$core yMax], [$notch yMax]) - max([$core yMin], [$notch yMin]))}]
set l_area [expr {([$core dx] * double([$core dy]) - $overlap_x * double($overlap_y)) / ($um * $um)}]

# CELLS AND MACROS
# Taps count as cells, fill and decap do not.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($um * $um)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {!$cells} {
  error "no standard cells in $database"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]

set report [open $report_file w]
puts $report [format "L core area %.1f um2, notch %.1f x %.1f um" $l_area [expr {[$notch getDX] / $um}] [expr {[$notch getDY] / $um}]]
puts $report [format "standard cells %d, %.1f um2, macros %.1f um2" $cells $cell_area $macro_area]
puts $report [format "starting utilization %.2f%% (limit %s%%)" $utilization $limit_pct]
close $report
puts [format "starting utilization %.2f%% of the L" $utilization]

if {$utilization > $limit_pct} {
  error [format "starting utilization %.2f%% is over %s%%, see %s" $utilization $limit_pct $report_file]
}

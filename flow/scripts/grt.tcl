set scripts [file dirname [info script]]
set build $::env(FLOW_BUILD)
set reports $build/reports
source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/report.tcl
read_corner_libraries {slow SS fast FF}
read_db $build/cts.odb
source $scripts/layer_rc.tcl

# CONSTRAINTS
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints sdc/func.sdc
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# LAYER ADJUSTMENTS
# M2 carries most pin access, and M4 also takes the macro pin escapes, so both keep more room free.
# M5 and M6 lose tracks to the power straps, which the router already counts.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# GLOBAL ROUTE
# Congestion is allowed here so that the map and the report are written; the overflow check below stops the flow.
tee -variable routing_log [list global_route -congestion_iterations 100 \
  -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose]

# REPAIR ON ROUTED ESTIMATES
# Hold was repaired at the tree step on placement estimates, which left many endpoints within a
# picosecond or two of the margin. The routed estimates move them by a few picoseconds either way,
# so hold and then setup are repaired again here, and only the changed nets are rerouted.
estimate_parasitics -global_routing
global_route -start_incremental
set before_repair [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
repair_timing -setup -skip_last_gasp
puts "routed repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before_repair}] instances"
global_connect
detailed_placement
check_placement -verbose
# The installed router's incremental route can stop with GRT-0228 on an edge usage of 65,534, an
# underflow in its cost for nets with a non-default rule (A0's clock roots). The repaired placement is
# then routed again whole, with the settings of the first route.
if {[catch {tee -variable incremental_log [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion.rpt]} message]} {
  puts "incremental route stopped ($message), routing every net again"
  tee -variable incremental_log [list global_route -congestion_iterations 100 \
    -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose]
}

# The incremental route prints its own overflow table, which replaces the first one.
set overflow -1
foreach line [split "$routing_log\n$incremental_log" \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} [string trim $line] -> max_horizontal max_vertical total]} {
    set overflow $total
  }
}
if {$overflow < 0} {
  error "no overflow total found in the global route report"
}

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules and the kit has no diode, so repair runs only if the
# check ever finds a violation.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 30 -jumper_only
  set antenna_violations [check_antennas]
}

# REPORTS
estimate_parasitics -global_routing
write_report $reports/grt_timing.txt {
  report_clock_skew
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  foreach corner {slow fast} {
    puts "$corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -violators
  puts "global route overflow: $overflow"
  puts "antenna violations: $antenna_violations"
}

write_db $build/grt.odb
write_guides $build/grt.guide

if {$overflow > 0} {
  error "global route leaves $overflow overflow, see $reports/grt_congestion.rpt"
}
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations remain"
}

set scripts [file dirname [info script]]
set corner $::env(VIEWS_CORNER)
set corner_name [string tolower $corner]

source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/port_slack.tcl
read_corner_libraries [list $corner_name $corner]
if {[info exists ::env(VIEWS_SLVT)] && $::env(VIEWS_SLVT) ne "" && $::env(VIEWS_SLVT)} {
  source $scripts/../grade/vt.tcl
  read_slvt_libraries [list $corner_name $corner]
}
read_db $::env(VIEWS_DB)
source $scripts/layer_rc.tcl
read_spef -corner $corner_name $::env(VIEWS_SPEF)

# CONSTRAINTS
# The project's SDC, read as sign-off reads it, with the port budgets set at the built tree.
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS AND SLACKS
# The budgets were set against a reference register's clock pin, which the timer reads late on max
# paths and early on min paths. Those two arrivals resolve the budgets into plain numbers.
set report [open $::env(VIEWS_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set references [array names ::clock_arrival::chosen $name,*]
  if {[llength $references] != 1} {
    error "expected one reference pin for $name, found [llength $references]"
  }
  set pin $::clock_arrival::chosen([lindex $references 0])
  puts $report [format "mean_%s %.2f" $name [mean_clock_arrival $name]]
  puts $report [format "late_%s %.2f" $name [get_property $pin arrival_max_rise]]
  puts $report [format "early_%s %.2f" $name [get_property $pin arrival_min_rise]]
  puts $report "reference_$name [get_full_name $pin]"
}
write_port_slacks $report
close $report

set scripts [file dirname [info script]]
set build $::env(B0_BUILD)
set reports $build/reports
source $scripts/corners.tcl
source $scripts/checks.tcl
source $scripts/report.tcl
source $scripts/extract.tcl
source $scripts/b0_summary.tcl
source $scripts/b0_layout.tcl
read_corner_libraries {slow SS typical TT fast FF}

# LAYOUT
# The spliced DEF: the routed nets' wires from B0's route and every other net's from A0.
read_platform_lefs
read_def $build/route_spliced.def
source $scripts/layer_rc.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# OPENS
# Every net with two or more pins must have wires.
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "[llength $unwired] nets have no wires, such as [lrange $unwired 0 4]"
}
puts "B0: every net with two or more pins has wires"

# FILLERS AND SUPPLIES
# The layout read from DEF carries no global connection rules, so they are set again as the power
# grid script sets them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies
check_names

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

# REPORTS
# Extraction comes after the database is written, because it drops the router's patches.
extract_routed $reports/eco_after.spef {slow typical fast}
# The constraints come after the parasitics, so that the port budgets take the reference register
# that sign-off takes (see flow/scripts/b0_eco.tcl).
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints sdc/func_b0.sdc
write_report $reports/eco_after.txt {
  timing_summary "B0, extracted"
}
write_report $reports/final_area.txt {
  report_design_area
  report_cell_usage
}
file delete $reports/eco_after.spef

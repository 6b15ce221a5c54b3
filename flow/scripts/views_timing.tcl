set scripts [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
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

# NETLIST AND PARASITICS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {[info exists ::env(VIEWS_SLVT)] && $::env(VIEWS_SLVT) ne "" && $::env(VIEWS_SLVT)} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(TOP)
read_spef -corner $corner_name $::env(VIEWS_SPEF)

# Every net with a load must have its parasitics, or the views would time it as a bare pin. Drivers
# that reach nothing (unread ports, spare SRAM outputs, clock load cells) have none to annotate.
proc terminal_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set instance_name [string range $name 0 [expr {$slash - 1}]]
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    set instance [$block findInst [string map {\\ {}} $instance_name]]
  }
  if {$instance eq "NULL"} {
    error "no instance $instance_name"
  }
  set iterm [$instance findITerm [string range $name [expr {$slash + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}
tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "parasitics partly missing: [lindex [split $annotation \n] end]"
}
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [terminal_net $name]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] drivers with loads have no parasitics: [lrange $missing 0 9]"
}

# CONSTRAINTS
read_constraints $::env(VIEWS_SDC)

set report [open $::env(VIEWS_REPORT) w]
write_port_slacks $report
close $report

# TIMING MODEL
if {[info exists ::env(VIEWS_LIBERTY)]} {
  write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEWS_LIBERTY)
}

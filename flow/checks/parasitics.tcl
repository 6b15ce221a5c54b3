# PARASITICS
# A routed layout is extracted. CHECK_PARASITICS=placement estimates from placement instead, for a
# look at a database before detailed routing.
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  set routed 0
  set signal_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed < $signal_nets} {
    error "[expr {$signal_nets - $routed}] of $signal_nets nets have no routing to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

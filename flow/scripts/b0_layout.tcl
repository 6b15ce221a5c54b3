# Shared by the B0 sessions that read their layout from DEF: flow/scripts/b0_route.tcl,
# flow/scripts/b0_drc.tcl and flow/scripts/b0_finish.tcl.

# Reads the platform's technology, cell and SRAM LEFs.
proc read_platform_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# The sources of each marker in a router marker report, one list a marker, each source once and as
# written ("net:NAME" and so on).
proc marker_sources {report} {
  set markers {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line match sources]} {
      lappend markers [lsort -unique [split [string trim $sources]]]
    }
  }
  close $handle
  return $markers
}

# The net names among a marker's sources.
proc source_nets {sources} {
  set nets {}
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    }
  }
  return $nets
}

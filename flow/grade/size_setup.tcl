# SETUP BY CELL SIZE, ON THE ROUTED PARASITICS
# The resizer's setup repair estimates every net around a cell that it resizes, and the estimate of a
# long net exceeds its routed wire delay, so in the routed ECO a resize that helps can read as a loss
# and the repair stops short (run 24's layout: two endpoints behind fill_valid at -6.3 ps, -8.1 ps
# after the repair's one resize). This step sizes cells through the database and judges each change
# by the timer alone, with the parasitics as they stand: the routed ones on every net that keeps its
# pins, since a resized cell keeps its wires until the ECO's route.
#
# In each round the worst setup endpoint under the margin is taken, and every combinational cell on
# its worst path that is no register, clock gate, tie or delay cell and drives no clock net is tried
# at each other drive of its own function and Vt, smaller ones too, since a smaller
# buffer unloads the cell that drives it. The one change that gains the endpoint the most
# slack, without taking the worst setup slack of the block or the worst hold slack below where they
# stood, is kept; the others are undone. The rounds end when every endpoint meets the margin, when
# no change gains 0.1 ps, or after max_rounds. Returns the number of changes kept.

# {base vt} -> the masters of that function and Vt with their areas, from the loaded libraries.
proc size_setup_families {} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.+)x(p?[0-9]+f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive vt]} {
        dict lappend families [list $base $vt] $master
      }
    }
  }
  return $families
}

proc size_setup_worst_slack {side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc size_setup_paths {margin_ps max_rounds} {
  set families [size_setup_families]
  set resized 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 1 \
                        -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set start_slack [get_property $path slack]
    # A path object is freed by the next search or change, so its cells are listed first.
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend insts [[sta::sta_to_db_pin $pin] getInst]
    }
    set setup_floor [size_setup_worst_slack max]
    set hold_floor [expr {min(0.0, [size_setup_worst_slack min])}]
    set best_gain 0.1
    set best {}
    foreach inst $insts {
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(SDF|DFF|ICG|TIE|HB)} $name] || [$inst isDoNotTouch]} continue
      if {![regexp {^(.+)x(p?[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive vt]} continue
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      foreach twin [dict get $families [list $base $vt]] {
        if {$twin eq $master} continue
        if {[llength [$twin getMTerms]] != [llength [$master getMTerms]]} continue
        $inst swapMaster $twin
        set slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
        set gain [expr {$slack - $start_slack}]
        if {$gain > $best_gain && [size_setup_worst_slack max] >= min($setup_floor, $slack)
            && [size_setup_worst_slack min] >= $hold_floor} {
          set best_gain $gain
          set best [list $inst $twin $slack]
        }
        $inst swapMaster $master
      }
    }
    if {![llength $best]} {
      puts [format "setup by size, round %d: %s at %.2f ps, no change gains 0.1 ps" \
              [expr {$round + 1}] [get_full_name $endpoint] $start_slack]
      break
    }
    lassign $best inst twin slack
    puts [format "setup by size, round %d: %s %s -> %s, %s from %.2f to %.2f ps" [expr {$round + 1}] \
            [$inst getName] [[$inst getMaster] getName] [$twin getName] [get_full_name $endpoint] \
            $start_slack $slack]
    $inst swapMaster $twin
    incr resized
  }
  return $resized
}

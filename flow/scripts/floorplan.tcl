set scripts [file dirname [info script]]
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
source $scripts/libraries.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth.v
link_design $::env(TOP)
source $scripts/layer_rc.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

# OUTLINE
# The L is a square of side S whose northeast quarter, the notch, belongs to the ray-march unit.
set side $::env(DIE_SIDE)
set half [expr {$side / 2.0}]
set edge 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $edge $edge [expr {$side - $edge}] [expr {$side - $edge}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# NOTCH
# The square die keeps the notch, so it is closed to cells, rows and wires on every layer.
set notch [list [dbu $half] [dbu $half] [dbu $side] [dbu $side]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Rows end half a row short of the notch, since a rail at its very edge gets no via to the straps.
set row_clearance [dbu 0.54]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $notch 1] - $row_clearance || [$box xMax] <= [lindex $notch 0]} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $notch 0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# MACROS
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set pool {}
set walk_cache_data {}
foreach name [instances_of fakeram_256x128] {
  if {[string match -nocase *walk* $name]} {
    lappend walk_cache_data $name
  } elseif {[regexp {bank[^0-9]*([0-9]+)} $name -> bank] || [regexp {([0-9]+)[^0-9]*$} $name -> bank]} {
    dict set pool $bank $name
  } else {
    error "no bank number in the pool macro $name"
  }
}
set walk_cache_tag [instances_of fakeram7_256x32]
set replay [instances_of fakeram7_128x64]
if {[dict size $pool] != 8 || [lsort -integer [dict keys $pool]] ne {0 1 2 3 4 5 6 7}} {
  error "expected pool banks 0 to 7, found [dict keys $pool]"
}
if {[llength $walk_cache_data] != 1 || [llength $walk_cache_tag] != 1 || [llength $replay] != 2} {
  error "expected one walk-cache data, one walk-cache tag and two replay macros"
}

# A facing pair puts the mirrored macro (pins east) on the left of a 20 um channel and the other
# (pins west) on its right, so both pin edges face the word select logic in the channel.
set bank_width 16.72
set bank_height 84.0
set channel 20.0
set pair_width [expr {2 * $bank_width + $channel}]
set back_gap 4.32
set group_width [expr {2 * $pair_width + $back_gap}]

proc place_pair {left right x y} {
  global bank_width channel
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $bank_width + $channel}] $y] -orientation R0
}

# banks 0 to 3 along the south edge of the east leg, flush with the east edge
set x [expr {$core_right - $group_width}]
place_pair [dict get $pool 0] [dict get $pool 1] $x $core_bottom
place_pair [dict get $pool 2] [dict get $pool 3] [expr {$x + $pair_width + $back_gap}] $core_bottom
set south_channels [list [expr {$x + $bank_width}] [expr {$x + $pair_width + $back_gap + $bank_width}]]

# banks 4 to 7 along the north edge of the west leg, flush with the west edge
set y [expr {$core_top - $bank_height - 0.05}]
place_pair [dict get $pool 4] [dict get $pool 5] $core_left $y
place_pair [dict get $pool 6] [dict get $pool 7] [expr {$core_left + $pair_width + $back_gap}] $y
set north_channels [list [expr {$core_left + $bank_width}] [expr {$core_left + $pair_width + $back_gap + $bank_width}]]

# walk cache in the south of the corner quadrant, data and tag facing
place_macro -macro_name $walk_cache_data -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $walk_cache_tag -location [list [expr {$core_left + $bank_width + $channel}] $core_bottom] -orientation R0

# replay queue just southwest of the inside corner, beside the translation buffer
set replay_height 21.6
set replay_x [expr {$half - 10.0 - $pair_width}]
set replay_y [expr {$half - 6.0 - $replay_height}]
place_pair [lindex $replay 0] [lindex $replay 1] $replay_x $replay_y

# CHANNELS
# Bank channels hold the word select and the write registers, so they stay open at a reduced density
# to keep room for the pin escapes.
foreach channel_x $south_channels {
  set blockage [odb::dbBlockage_create $block [dbu [expr {$channel_x + 2}]] [dbu $core_bottom] \
    [dbu [expr {$channel_x + $channel - 2}]] [dbu [expr {$core_bottom + $bank_height}]]]
  $blockage setMaxDensity 60
}
foreach channel_x $north_channels {
  set blockage [odb::dbBlockage_create $block [dbu [expr {$channel_x + 2}]] [dbu $y] \
    [dbu [expr {$channel_x + $channel - 2}]] [dbu $core_top]]
  $blockage setMaxDensity 60
}

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Puts a pin centre on the nearest track of the platform's grid (M4 rows and M5 columns both start at
# 0.012 um on a 0.048 um pitch). Off-track pins left the router without an access point (DRT-0206).
proc on_track {position} {
  return [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
}

# Spreads ports evenly over one stretch of a horizontal or vertical edge, inside the L.
proc spread_pins {patterns layer orientation fixed from to} {
  set names [ports_matching $patterns]
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$orientation eq "horizontal"} {
      place_pin -pin_name $name -layer $layer -location [list [on_track $position] [expr {$fixed - 0.25}]] -pin_size {0.024 0.5}
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$fixed - 0.25}] [on_track $position]] -pin_size {0.5 0.024}
    }
    set position [expr {$position + $step}]
  }
}

# request on the horizontal notch edge and result on the vertical one, both at the inside corner
spread_pins {req_*} M5 horizontal $half [expr {$half + 2}] [expr {$half + 62}]
spread_pins {res_*} M4 vertical $half [expr {$half + 2}] [expr {$half + 30}]

# memory request and fill on the south edge, east of the walk cache
spread_pins {mem_* fill_*} M5 horizontal 0.5 [expr {$core_left + 2 * $bank_width + $channel + 12}] [expr {$half - 2}]

# clocks at mid-height of the west edge
place_pin -pin_name clk -layer M4 -location [list 0.25 [on_track [expr {$half - 1}]]] -pin_size {0.5 0.024}
place_pin -pin_name axi_clk -layer M4 -location [list 0.25 [on_track [expr {$half + 1}]]] -pin_size {0.5 0.024}

# AXI4-Lite, resets and scan on the west edge, clear of the macros and the clock pins
set west_low [expr {$core_bottom + $bank_height + 4}]
set west_high [expr {$core_top - $bank_height - 4}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 \
  -exclude top:* -exclude bottom:* -exclude right:* \
  -exclude left:0-[expr {int($west_low)}] -exclude left:[expr {int($west_high)}]-$side \
  -exclude left:[expr {int($half - 3)}]-[expr {int($half + 3)}]

# TAPS
# Rows shorter than 4 um beside the macros are dropped, so every row left carries taps at its ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 4

# SCAN FLOPS
source $scripts/scan_swap.tcl

write_db $build/floorplan.odb

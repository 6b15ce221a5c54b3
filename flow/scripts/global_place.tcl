set scripts [file dirname [info script]]
set build $::env(FLOW_BUILD)
source $scripts/libraries.tcl
source $scripts/checks.tcl
read_db $build/pdn.odb
source $scripts/layer_rc.tcl

# CONSTRAINTS
# scan_en stays free in the flow, so that shift paths are timed and repaired too.
set ::scan_en_free 1
read_constraints sdc/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, which need their supplies.
global_connect

# SCAN CHAINS
source $scripts/scan_stitch.tcl

# CHECKS
check_macros
check_supplies
estimate_parasitics -placement
check_constraints $build/reports/global_place_check_setup.txt
report_wns
report_tns

write_db $build/global_place.odb

yosys -import

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set top $::env(TOP)

# LIBERTY, SLOW CORNER, LVT
set cell_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_$group
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Flops map to DFFHQN only, because DFFHQx4 has no scan twin and the scan swap expects QN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# ELABORATION
set blackboxes {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 ICGx1_ASAP7_75t_L} {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $top --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep every SRAM macro, since the flow places all twelve by name.
setattr -set keep 1 */t:fakeram*

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine
# Carry chains become Han-Carlson prefix trees, since ABC alone left the wide adds as ripple chains.
synth -top $top -run fine: -noabc -extra-map +/choices/han-carlson.v
chformal -remove
delete t:\$print

# Name each register after the wire that it drives, so that scan and timing reports read as the RTL.
yosys rename -wire
opt -purge

# MAPPING
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# No adder map: ABC maps the arithmetic for delay against the core period.
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
# ABC aims 240 ps below the period, the wire and fan-out delay that the first placed run added to its
# worst paths; at the full period it slowed adds back down to ripple chains to save area.
set abc_target [expr {$::env(CLOCK_PERIOD_PS) - 240}]
abc -D $abc_target {*}$liberty_args {*}$dont_use_args -constr $constraints

# Kept RTL wires have served as mapping boundaries. Constant ones would otherwise each get a buffer
# from one shared tie cell, so keep is dropped before the last clean-up.
setattr -unset keep w:*
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $build/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

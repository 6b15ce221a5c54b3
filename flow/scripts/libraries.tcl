set_thread_count $::env(THREADS)

# SLOW CORNER
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set cell_lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $cell_lib_dir/asap7sc7p5t_$group
}

# The macro views are typical only, so the SDC derates them.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $cell_lib_dir/$macro.lib
}

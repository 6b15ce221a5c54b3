set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Defines the named corners and reads each one's Liberty, for example {slow SS fast FF}.
proc read_corner_libraries {corners} {
  define_corners {*}[dict keys $corners]
  set cell_lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  dict for {corner process} $corners {
    foreach group [list AO_LVT_${process}_nldm_211120.lib.gz INVBUF_LVT_${process}_nldm_220122.lib.gz \
                        OA_LVT_${process}_nldm_211120.lib.gz SIMPLE_LVT_${process}_nldm_211120.lib.gz \
                        SEQ_LVT_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $cell_lib_dir/asap7sc7p5t_$group
    }

    # The macro views are typical only, so every corner reads the same file and the SDC derates it.
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
      read_liberty -corner $corner $cell_lib_dir/$macro.lib
    }
  }
}

# Cells that repair may use. The hold delay cells (HB*) are kept although the platform bars every xp cell.
proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  unset_dont_use {HB*_ASAP7*}
}

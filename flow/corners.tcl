set_thread_count $layout_threads

# TIMING CORNERS
# slow and fast Liberty of the cells and the macros, one corner each
define_corners {*}[dict keys $corners]
dict for {corner endings} $corners {
  lassign $endings cell_ending macro_ending
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_ending.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_kit/lib/${master}_$macro_ending.lib
  }
}

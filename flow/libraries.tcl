set_thread_count $threads

# TIMING LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_slow_1p08V_125C.lib
}

source flow/settings.tcl
set results $::env(RESULTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set library $::env(LIBRARY)
set_thread_count $threads

# ONE CORNER A SESSION
# with several corners loaded, a view would take the slow corner's
# clock-to-output at the fast corner too
lassign [dict get $corners $corner] cell_ending macro_ending
read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$macro_ending.lib
}
read_db $results/final.odb
read_spef $results/final_$corner.spef

# ONE MODE A VIEW
# the chip's own drivers time the inputs, so the view counts none; the mode's
# constants are written into the arcs, and the chip loads the view of the mode
# it times
set ::clock_tree_built 1
read_sdc $results/views/${top_module}_${mode}_undriven.sdc

write_timing_model -library_name $library $results/views/$library.lib

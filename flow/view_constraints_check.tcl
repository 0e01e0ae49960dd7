source flow/settings.tcl
source scripts/port_table.tcl
set results $::env(RESULTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set constraints $::env(VIEW_SDC)
set_thread_count $threads

# DELIVERED VIEWS AT ONE CORNER
# netlist, parasitics and constraints as the chip gets them, with the kit's own Liberty
lassign [dict get $corners $corner] cell_ending macro_ending
read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$macro_ending.lib
}
read_verilog $results/views/$top_module.v
link_design $top_module
read_spef $results/views/${top_module}_$corner.spef
read_sdc $constraints

# PORT TIMING
write_port_table $::env(TABLE)

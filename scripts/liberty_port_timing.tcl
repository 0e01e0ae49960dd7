source flow/settings.tcl
source scripts/port_table.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set side $::env(SIDE)
set_thread_count $threads

# ONE CORNER A SESSION
if {$side eq "flat"} {
  lassign [dict get $corners $corner] cell_ending macro_ending
  read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
  foreach master $sram_masters {
    read_liberty $sram_kit/lib/${master}_$macro_ending.lib
  }
  read_verilog $results/views/contrail_bht.v
  link_design contrail_bht
  read_spef $results/views/contrail_bht_$corner.spef
} else {
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design contrail_bht_chip
}

# CLOCK AT THE PIN
# the chip's clock edge reaches clk at time zero, and every port counts from it
create_clock -name clk -period 7.14 [get_ports clk]
set_propagated_clock [get_clocks clk]

# MODE OF THE VIEWS
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
# The views carry the block's derates in their setup, hold and clock tree
# arcs but give clock-to-output at nominal delay, so the chip's cell derate is
# put on the view as well. It leaves the check arcs as they are.
if {$::env(DERATE)} {
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay
}

# PORTS
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.020 [all_outputs]

write_port_table $::env(TABLE)

source flow/settings.tcl
source scripts/port_table.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set side $::env(SIDE)
set mode $::env(MODE)
set_thread_count $threads

# ONE CORNER A SESSION
if {$side eq "flat"} {
  lassign [dict get $corners $corner] cell_ending macro_ending
  read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
  foreach master $sram_masters {
    read_liberty $sram_kit/lib/${master}_$macro_ending.lib
  }
  read_verilog $results/views/$top_module.v
  link_design $top_module
  read_spef $results/views/${top_module}_$corner.spef
} else {
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design ${top_module}_chip
}

# MODE
# Period and constants of each mode's constraints. The constants are set on
# the flat block only, because a view must carry its mode in its own arcs.
set modes {
  func {period 7.14 constants {scan_en 0 scan_mode 0}}
  shift {period 20.0 constants {scan_mode 1 rst_n 1}}
}
set period [dict get $modes $mode period]
if {$side eq "flat"} {
  dict for {port value} [dict get $modes $mode constants] {
    set_case_analysis $value [get_ports $port]
  }
}

# CLOCK AT THE PIN
# the chip's clock edge reaches clk at time zero, and every port counts from it
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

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

# CLOCK TREE
# behind the built tree the clock is timed as propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
# the cell is named without its library, so that each corner's view takes its own
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TRANSITION LIMITS
# the specification's, one pair for every mode, since a net's edge is the same in each;
# 0.64 ns stays under the cells' 0.6408 ns table point and a tenth of the period
set_max_transition 0.64 [current_design]
set_max_transition -clock_path 0.23 [get_clocks clk]

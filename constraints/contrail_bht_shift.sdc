# CLOCK
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# scan_en is not held here. It is timed as an input against the 20 ns scan
# clock, so that its changes between shift and capture are checked at every
# flip-flop, clock gate and SRAM enable. The SRAM inputs, whose checks its
# constant had switched off through the macros' enables, are timed at 20 ns as
# well.

# shift mode bypasses the reset synchronizer
set_case_analysis 1 [get_ports scan_mode]
# reset stays released while the chains shift
set_case_analysis 1 [get_ports rst_n]

source constraints/contrail_bht.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan_en included
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 8.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

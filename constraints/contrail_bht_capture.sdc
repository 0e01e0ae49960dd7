# CLOCK
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# capture takes the functional data into the flip-flops and gated clocks
set_case_analysis 0 [get_ports scan_en]
# and bypasses the reset synchronizer, so rst_n reaches every register's clear
# directly and its release is timed by recovery and removal against clk
set_case_analysis 1 [get_ports scan_mode]

source constraints/contrail_bht.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, rst_n included
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 8.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

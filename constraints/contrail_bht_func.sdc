# CLOCK
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# and keeps the reset synchronizer in the path
set_case_analysis 0 [get_ports scan_mode]

source constraints/contrail_bht.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples in
set samples_in [get_ports {smp_in_tdata[*] smp_in_tvalid smp_in_tuser}]
set_input_delay {*}$outside -max 3.2 $samples_in
set_input_delay {*}$outside -min 0.0 $samples_in

# configuration
set configuration_in [get_ports {cfg_tdata[*] cfg_tvalid cfg_tlast}]
set_input_delay {*}$outside -max 2.9 $configuration_in
set_input_delay {*}$outside -min 0.0 $configuration_in
set_output_delay {*}$outside -max 3.6 [get_ports cfg_tready]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_tready]

# samples out
set samples_out [get_ports {smp_out_tdata[*] smp_out_tvalid smp_out_tuser}]
set_output_delay {*}$outside -max 3.6 $samples_out
set_output_delay {*}$outside -min 0.0 $samples_out

# records
set records_out [get_ports {rec_tdata[*] rec_tvalid}]
set_output_delay {*}$outside -max 3.6 $records_out
set_output_delay {*}$outside -min 0.0 $records_out
set_input_delay {*}$outside -max 3.6 [get_ports rec_tready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_tready]

# soft-bit bus
set_input_delay {*}$outside -max 3.9 [get_ports {sb_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sb_in[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {sb_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sb_out[*]}]

# reset and test
set test_in [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.2 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and here reaches only the synchronizer's clear pins, so
# assertion is bounded to one clock period, its input budget included
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
# release is resynchronized by the two synchronizer stages, so it needs no removal check
set_false_path -hold -from [get_ports rst_n]

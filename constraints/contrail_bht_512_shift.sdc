source constraints/contrail_bht_shift.sdc

# TWO-CYCLE READS
# as in the functional mode, so that every mode times a read of the four
# 512x64 macros alike
set two_cycle_macros [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set two_cycle_captures [get_cells {u_predictor.state_capture* u_predictor.gain_capture* u_history_port.phase_capture* u_history_port.timing_capture*}]
# setup at the second edge after the read
set_multicycle_path -setup 2 -from $two_cycle_macros -to $two_cycle_captures
# hold back at the read's own edge, where the next read can start no sooner
set_multicycle_path -hold 1 -from $two_cycle_macros -to $two_cycle_captures

# Figures of a stage's database before detailed routing, in mode func at one
# corner on the global route's estimate: slack, the clock tree's arrivals and
# skew, the two-cycle reads where the constraints have them, every setup
# endpoint for the path classes, and power at the constraints' default
# activity. DATABASE, CORNER and NAME come from the environment; the figures
# go to RESULTS/NAME_CORNER.txt.
source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set report_name $results/$::env(NAME)_$corner
set_thread_count $threads

# ONE CORNER
lassign [dict get $corners $corner] cell_ending macro_ending
read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$macro_ending.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
foreach command $estimate_commands {
  {*}$command
}
set_routing_layers -signal $signal_layers
estimate_parasitics -global_routing

# SLACK
set report [open $report_name.txt w]
puts $report "corner $corner"
foreach {side check} {max setup min hold} {
  puts $report [format "%s_wns_ns %.3f" $check [sta::worst_slack -$side]]
  puts $report [format "%s_tns_ns %.3f" $check [sta::total_negative_slack -$side]]
}
close $report

# CLOCK TREE
source scripts/clock_tree.tcl
measure_clock_tree clk 0.23 $report_name.txt $report_name.slew.txt

# TWO-CYCLE READS
if {[info exists two_cycle_macros]} {
  source scripts/two_cycle_reads.tcl
  measure_two_cycle_reads $two_cycle_macros $two_cycle_captures $report_name.txt $report_name.two_cycle.csv
}

# ENDPOINTS
set endpoints [open $report_name.endpoints.csv w]
puts $endpoints "slack_ns,startpoint,endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5] {
  puts $endpoints [format "%.3f,%s,%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $endpoints

# POWER
report_power -digits 4 > $report_name.power.txt

source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/contrail_bht_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

widen_macro_hold

# CAPACITY
# Metal2 is crowded by the cell pins and slows the detailed router, so the
# global router keeps more of it free
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $results/congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
write_slack $results/global_route_report.txt
report_design_area
report_checks -path_delay max -format full_clock_expanded -scenes slow > $results/global_route_setup.rpt
report_checks -path_delay min -format full_clock_expanded -scenes fast > $results/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/global_route_limits.rpt

write_guides $results/route.guide
write_db $results/global_route.odb
write_def $results/global_route.def

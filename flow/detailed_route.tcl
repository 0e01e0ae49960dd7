source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $results/global_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# CHECKS
set antennas [check_antennas -report_file $results/route_antennas.rpt]
set report [open $results/route_report.txt w]
puts $report "antenna_violations $antennas"
close $report

write_db $results/route.odb
write_def $results/route.def

source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $results/repaired.odb

# FILL
# plain fill cells only, as decap cells break the Metal1 spacing rules
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $results/final_drc.rpt
set antennas [check_antennas -report_file $results/final_antennas.rpt]
set report [open $results/final_report.txt w]
puts $report "antenna_violations $antennas"
close $report
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/final_pg.v

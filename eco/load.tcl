source flow/settings.tcl
set results $::env(RESULTS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_kit/lef/$master.lef
}
read_def $results/eco_spliced.def

# CHECKS
check_placement -verbose
drt::check_drc -output_file $results/final_drc.rpt
set antennas [check_antennas -report_file $results/final_antennas.rpt]
set faults [check_wiring -verbose]
set report [open $results/final_report.txt w]
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $faults"
close $report
if {[file size $results/final_drc.rpt] > 0 || $antennas > 0} {
  error "the spliced layout has rule or antenna violations"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/final_pg.v

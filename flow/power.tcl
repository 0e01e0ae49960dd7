source flow/settings.tcl
set results $::env(RESULTS)
set report_name $results/power/workload
set_thread_count $threads

# TYPICAL CORNER
# the extraction's nominal parasitics, fill included, serve the typical corner
read_liberty $platform/lib/sg13g2_stdcell_$power_corner.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$power_corner.lib
}
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc constraints/${config}_$power_mode.sdc

# WORKLOAD ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation > $report_name.annotation.txt

# POWER
report_power -format json -digits 6 > $report_name.json
report_power -digits 4 > $report_name.txt
report_power -instances [get_cells *] -highest_power_instances 20 -digits 4 > $report_name.instances.txt

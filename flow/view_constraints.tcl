source flow/settings.tcl
source scripts/port_table.tcl
set results $::env(RESULTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set record $results/view_constraints/${mode}_$corner
set_thread_count $threads

# FLOW TIMING OF ONE MODE AT ONE CORNER
lassign [dict get $corners $corner] cell_ending macro_ending
read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$macro_ending.lib
}
read_db $results/final.odb
read_spef $results/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/${config}_$mode.sdc

# CONSTRAINTS AS READ
write_sdc -digits 6 $record.raw.sdc

# REFERENCE REGISTER
# the register whose clock arrival the port budgets count from
set reference [lindex [at_mean_arrival clk] end]
set arrivals [open $record.reference.txt w]
puts $arrivals "reference_pin [get_full_name $reference]"
puts $arrivals "late_ns [get_property $reference arrival_max_rise]"
puts $arrivals "early_ns [get_property $reference arrival_min_rise]"
close $arrivals

# PORT TIMING
write_port_table $record.ports.txt

set top [lindex $argv 0]
set results [lindex $argv 1]
set includes [lindex $argv 2]
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SYNTH_THREADS caps the threads where runs share the machine; the netlist
# does not depend on it
if {[info exists ::env(SYNTH_THREADS)]} {
  set_thread_count $::env(SYNTH_THREADS)
} else {
  set_thread_count 8
}

# CONFIGURATION
# make passes the configuration's SRAM masters and functional constraints;
# without them the script builds contrail_bht
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)]} {
  set macros $::env(SYNTH_MACROS)
}
set constraints constraints/contrail_bht_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set constraints $::env(SYNTH_SDC)
}

# LIBRARIES
# the cells first, since the first Liberty sets the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# scan flip-flops come in by swap after the floorplan; the clock gates
# stay as instantiated, and the rest is kept out as in the kit's flow
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# REGISTERS
# registers pair by name with the RTL, none merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_reset_inputs rst_n
set options {}
foreach folder $includes {
  lappend options -include $folder
}
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $results/stages -effort high

# RESULTS
write_netlist $results/synth.v
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt

# LOGIC CELLS
# cells before scan, buffers, delay cells, ties and macros aside
set logic_cells 0
set buffers 0
set ties 0
set macros 0
set registers 0
set cell_area 0.0
set report [open $results/synth_cells.txt]
foreach line [split [read $report] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
  lassign $line count area cell
  switch -glob $cell {
    RM_* { incr macros $count; continue }
    sg13g2_buf_* - sg13g2_dlygate* { incr buffers $count }
    sg13g2_tie* { incr ties $count }
    sg13g2_df* { incr registers $count; incr logic_cells $count }
    sg13g2_* { incr logic_cells $count }
    default continue
  }
  set cell_area [expr {$cell_area + $area}]
}
close $report
set counts [open $results/synth_counts.txt w]
puts $counts "logic_cells $logic_cells"
puts $counts "registers $registers"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts [format "cell_area_um2 %.1f" $cell_area]
close $counts

source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $results/balanced.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
foreach command $estimate_commands {
  {*}$command
}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ROUTED PARASITICS
# Extraction of the routed wires, without fill, with the LEF's via cut
# resistances, for each corner. Fill on the
# finished layout adds about 0.08 ns to the worst setup path and little to
# slews, so the setup margin below covers it.
proc read_routed_parasitics {name} {
  extract_with_lef_cuts $::platform/lef/sg13g2_tech.lef $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  set file [open $::results/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::routed_capacitance_scale {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit line in $name.spef"
    }
    set file [open $::results/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $::results/${name}_$corner.spef
  }
}

proc report_routed {label} {
  set slews [sta::max_slew_violation_count]
  puts [format "%s: setup %.3f ns, hold %.3f ns, pins over a slew limit %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] $slews]
}

# REPAIR
# The nets keep their routed wires; only cells change size or join, so that
# the router has little to route again.
read_routed_parasitics routed_repair
report_routed "before repair"
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $routed_setup_margin -sequence {size swap} -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
# hold buffers can drive long wires, so the slews are repaired once more, and
# hold after that, since a larger cell is a faster one
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/routed_repair_drc.rpt -verbose 1

# CHECK
read_routed_parasitics routed_repair_check
report_routed "after repair"
check_placement -verbose
foreach name [glob -nocomplain $results/routed_repair*.spef] {
  file delete $name
}

write_db $results/repaired.odb
write_def $results/repaired.def

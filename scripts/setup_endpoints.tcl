# The stages report only the worst path of each group, so every setup
# endpoint of a stage's database is timed again here in mode func at the slow
# corner, on the estimate of its global routes or on its routed wires as the
# routed repair extracts them.
source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
foreach command $estimate_commands {
  {*}$command
}
set_routing_layers -signal $signal_layers
set name $::env(NAME)
if {$::env(PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} elseif {$::env(PARASITICS) eq "routed"} {
  extract_with_lef_cuts $platform/lef/sg13g2_tech.lef $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  set file [open $results/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} $routed_capacitance_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit line in $name.spef"
    }
    set file [open $results/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $results/${name}_$corner.spef
  }
  foreach spef [glob $results/$name*.spef] {
    file delete $spef
  }
} else {
  error "PARASITICS is global_route or routed, not $::env(PARASITICS)"
}

set report [open $results/$name.txt w]
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded > $results/$name.rpt

set endpoints [open $results/$name.csv w]
puts $endpoints "slack_ns,startpoint,endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  puts $endpoints [format "%.3f,%s,%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $endpoints

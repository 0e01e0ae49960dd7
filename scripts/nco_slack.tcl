# Worst setup and hold slack of the paths that end at the NCO's phase
# register, which hold the whole loop from the pilot correction and the
# frequency words to the phase; appended to a report in ns.
proc measure_nco_slack {instance file} {
  set pins [get_pins -of_objects [get_cells $instance.phase*] -filter "direction == input"]
  set data {}
  foreach pin $pins {
    if {[get_property $pin name] in {D SCD SCE}} { lappend data $pin }
  }
  if {![llength $data]} {
    error "no data pins on the phase register of $instance"
  }
  set setup [tcl::mathfunc::min {*}[lmap pin $data { get_property $pin slack_max }]]
  set hold [tcl::mathfunc::min {*}[lmap pin $data { get_property $pin slack_min }]]
  set report [open $file a]
  puts $report [format "nco_phase_bits %d" [llength [get_cells $instance.phase*]]]
  puts $report [format "nco_loop_setup_slack_ns %.3f" $setup]
  puts $report [format "nco_loop_hold_slack_ns %.3f" $hold]
  close $report
  report_checks -path_delay max -to $data -format full_clock_expanded > [file rootname $file].nco.rpt
}

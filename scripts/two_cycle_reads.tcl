# What the two-cycle read exceptions cover, and the slack of their paths,
# appended to a report as name and value lines; the covered endpoints go to
# endpoints_file, one a line with its setup and hold slack.
#
# A setup path that an exception of two cycles covers is required after more
# than one and a half periods, and a hold path that the matching hold
# exception brings back to the launch edge is required within half a period.
# The paths from the macros to the capture registers must all show both, and
# no other endpoint of the design may show a setup requirement that late.
proc endpoint_pin {path} {
  return [get_full_name [get_property $path endpoint]]
}

proc measure_two_cycle_reads {macros captures file endpoints_file} {
  set period [get_property [get_clocks clk] period]
  set capture_pins [lsort [lmap pin [get_pins -of_objects $captures -filter "name == D"] {get_full_name $pin}]]

  # PATHS OF THE EXCEPTIONS
  set setup {}
  foreach path [find_timing_paths -path_delay max -from $macros -to $captures -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set setup [endpoint_pin $path] [list [get_property $path slack] [get_property $path required]]
  }
  set hold {}
  foreach path [find_timing_paths -path_delay min -from $macros -to $captures -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set hold [endpoint_pin $path] [list [get_property $path slack] [get_property $path required]]
  }
  set one_cycle [llength [dict filter $setup script {pin figures} {expr {[lindex $figures 1] <= 1.5 * $period}}]]
  set late_hold [llength [dict filter $hold script {pin figures} {expr {[lindex $figures 1] >= 0.5 * $period}}]]

  # EVERY OTHER ENDPOINT
  set outside {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [endpoint_pin $path]
    if {[get_property $path required] > 1.5 * $period && ![dict exists $setup $pin]} {
      lappend outside $pin
    }
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [endpoint_pin $path]
    if {[get_property $path required] >= 0.5 * $period && ![dict exists $hold $pin]} {
      lappend outside $pin
    }
  }
  set outside [lsort -unique $outside]

  set stray [llength [lmap pin [dict keys $setup] {expr {$pin in $capture_pins ? [continue] : $pin}}]]
  set missing [llength [lmap pin $capture_pins {expr {[dict exists $setup $pin] ? [continue] : $pin}}]]
  set setup_slack [tcl::mathfunc::min 1e9 {*}[lmap figures [dict values $setup] {lindex $figures 0}]]
  set hold_slack [tcl::mathfunc::min 1e9 {*}[lmap figures [dict values $hold] {lindex $figures 0}]]

  set report [open $file a]
  puts $report [format "two_cycle_capture_pins %d" [llength $capture_pins]]
  puts $report [format "two_cycle_setup_endpoints %d" [dict size $setup]]
  puts $report [format "two_cycle_hold_endpoints %d" [dict size $hold]]
  puts $report [format "two_cycle_one_cycle %d" $one_cycle]
  puts $report [format "two_cycle_late_hold %d" $late_hold]
  puts $report [format "two_cycle_stray %d" $stray]
  puts $report [format "two_cycle_missing %d" $missing]
  puts $report [format "two_cycle_outside %d" [llength $outside]]
  if {[dict size $setup]} {
    puts $report [format "two_cycle_setup_slack_ns %.3f" $setup_slack]
    puts $report [format "two_cycle_hold_slack_ns %.3f" $hold_slack]
  } else {
    puts $report "two_cycle_setup_slack_ns none"
    puts $report "two_cycle_hold_slack_ns none"
  }
  close $report

  set table [open $endpoints_file w]
  puts $table "endpoint,setup_slack_ns,hold_slack_ns"
  foreach pin [lsort [dict keys $setup]] {
    set hold_figure [expr {[dict exists $hold $pin] ? [format %.3f [lindex [dict get $hold $pin] 0]] : "none"}]
    puts $table [format "%s,%.3f,%s" $pin [lindex [dict get $setup $pin] 0] $hold_figure]
  }
  foreach pin $outside {
    puts $table "$pin,outside,outside"
  }
  close $table
}

# Clock and data slew limits of the constraints as the timer holds them,
# read back from its own SDC so that the figures follow the constraints
proc constraint_slew_limits {clock sdc} {
  write_sdc -no_timestamp $sdc
  set limits {}
  set stream [open $sdc]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^ {}]+)\}?\]$} $line - value name]
        && $name eq $clock} {
      dict set limits clock $value
    } elseif {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line - value]} {
      dict set limits data $value
    }
  }
  close $stream
  foreach kind {clock data} {
    if {![dict exists $limits $kind]} {
      error "the constraints set no $kind slew limit"
    }
  }
  return $limits
}

# Worst slew at every pin and port outside the clock tree, and the count
# over the data limit, appended to a report as name and value lines in ns.
# Each pin over the limit is appended to the violations file. A pin that the
# timer reaches with the clock but the tree walk missed stops the session,
# since it would be held to neither limit.
proc measure_data_slew {clock limit file violations} {
  set tree {}
  foreach name [clock_tree_pins $clock] {
    dict set tree [get_full_name [get_pins $name]] 1
  }
  dict set tree [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]] 1

  set slew 0.0
  set slew_pin ""
  set pins 0
  set over 0
  set listing [open $violations a]
  foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
    set name [get_full_name $object]
    if {[dict exists $tree $name]} continue
    if {[llength [get_property $object clocks]]} {
      error "clock $clock reaches $name outside the clock tree"
    }
    set value [get_property $object slew_max]
    if {$value eq ""} {
      error "no slew at $name"
    }
    incr pins
    if {$value > $slew} {
      set slew $value
      set slew_pin $name
    }
    if {$value > $limit} {
      incr over
      puts $listing [format "data %s %.4f" $name $value]
    }
  }
  close $listing

  set report [open $file a]
  puts $report [format "data_pins %d" $pins]
  puts $report [format "data_slew_max_ns %.3f" $slew]
  puts $report "data_slew_worst_pin $slew_pin"
  puts $report [format "data_slew_limit_ns %.3f" $limit]
  puts $report [format "data_slew_over %d" $over]
  close $report
}

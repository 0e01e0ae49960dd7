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

# Worst slew at the macros' inputs, clock pins aside, against their Liberty
# limit in the cells' terms: the SRAM views measure 30% to 70% with a slew
# derate of 0.5, which is 0.8 of a full ramp, and the cells 20% to 80%, 0.6 of
# one, so a macro's figure counts 0.75 of its value in the cells' terms.
proc measure_macro_slew {limit file violations} {
  set slew 0.0
  set slew_pin ""
  set pins 0
  set over 0
  set listing [open $violations a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set object [get_pins $name]
      if {[llength [get_property $object clocks]]} continue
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
        puts $listing [format "macro %s %.4f" $name $value]
      }
    }
  }
  close $listing
  if {!$pins} {
    error "no macro input pin"
  }
  set report [open $file a]
  puts $report [format "macro_pins %d" $pins]
  puts $report [format "macro_slew_max_ns %.3f" $slew]
  puts $report "macro_slew_worst_pin $slew_pin"
  puts $report [format "macro_slew_limit_ns %.3f" $limit]
  puts $report [format "macro_slew_over %d" $over]
  close $report
}

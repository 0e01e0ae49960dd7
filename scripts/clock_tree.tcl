# pins of the clock tree, from the clock's source port through buffers,
# inverters, muxes and clock gates down to the register and macro clock pins,
# antenna diodes on its nets included
proc clock_tree_pins {clock} {
  set block [ord::get_db_block]
  set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pins {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal] || ![passes_clock [get_cells [$inst getName]]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# the clock goes on through clock gates and every combinational cell, and
# ends at registers, latches and macros
proc passes_clock {cell} {
  if {[get_property $cell is_clock_gate]} {
    return 1
  }
  return [expr {![get_property $cell is_sequential] && ![get_property $cell is_memory]}]
}

proc is_flop {cell} {
  return [string match sg13g2_*df* [get_property $cell ref_name]]
}

# Insertion delay, skew of the port registers against the mean arrival at
# all registers, macro clock offsets, the slew and offset of each macro clock
# pin (one macro_clock_pin line a pin) and the slew at every tree pin against
# the clock limit, appended to a report as name and value lines. Times are in
# ns. Skew is the spread of the late arrivals, as the tree builder and
# sign-off count it. The arrival window, from the earliest early to the latest
# late arrival, also holds the derates' spread of about 0.13 ns. Each pin over
# the limit is appended to the violations file.
proc measure_clock_tree {clock limit file violations} {
  set latency {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_flop [get_property $pin instance]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set latency [get_full_name [get_property $pin instance]] [list $early $late]
  }
  if {![dict size $latency]} {
    error "no register clock pin of $clock has an arrival"
  }
  set middles [lmap {name times} $latency { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set earliest [tcl::mathfunc::min {*}[lmap {name times} $latency { lindex $times 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap {name times} $latency { lindex $times 1 }]]
  set late_times [lmap {name times} $latency { lindex $times 1 }]
  set late_first [tcl::mathfunc::min {*}$late_times]

  # registers that ports reach or that reach ports
  set port_cells [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set offset 0.0
  set worst_register ""
  set port_middles {}
  foreach cell $port_cells {
    set name [get_full_name $cell]
    if {$name eq "" || ![dict exists $latency $name]} continue
    lassign [dict get $latency $name] early late
    set middle [expr {($early + $late) / 2}]
    lappend port_middles $middle
    if {abs($middle - $mean) > $offset} {
      set offset [expr {abs($middle - $mean)}]
      set worst_register $name
    }
  }
  if {![llength $port_middles]} {
    error "no port register of $clock found"
  }

  # macro clock pins against the registers' mean, with their slew
  set macro_offsets {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match RM_* [get_property [get_property $pin instance] ref_name]]} continue
    set macro_offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    lappend macro_offsets $macro_offset
    lappend macro_pins [list [get_full_name $pin] [get_property $pin slew_max] $macro_offset]
  }

  # slew at every pin of the tree
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set slews [list [get_full_name $port] [get_property $port slew_max]]
  set tree_pins [clock_tree_pins $clock]
  foreach name $tree_pins {
    set pin [get_pins $name]
    lappend slews [get_full_name $pin] [get_property $pin slew_max]
  }
  set slew 0.0
  set over 0
  set listing [open $violations a]
  foreach {name value} $slews {
    if {$value eq ""} {
      error "no slew at clock tree pin $name"
    }
    if {$value > $slew} {
      set slew $value
      set slew_pin $name
    }
    if {$value > $limit} {
      incr over
      puts $listing [format "clock %s %.4f" $name $value]
    }
  }
  close $listing

  set report [open $file a]
  puts $report [format "clock_registers %d" [dict size $latency]]
  puts $report [format "clock_insertion_min_ns %.3f" $late_first]
  puts $report [format "clock_insertion_max_ns %.3f" $latest]
  puts $report [format "clock_insertion_mean_ns %.3f" $mean]
  puts $report [format "clock_skew_ns %.3f" [expr {$latest - $late_first}]]
  puts $report [format "clock_arrival_window_ns %.3f" [expr {$latest - $earliest}]]
  puts $report [format "port_registers %d" [llength $port_middles]]
  puts $report [format "port_register_offset_ns %.3f" $offset]
  puts $report [format "port_register_spread_ns %.3f" \
    [expr {[tcl::mathfunc::max {*}$port_middles] - [tcl::mathfunc::min {*}$port_middles]}]]
  puts $report "port_register_worst $worst_register"
  if {[llength $macro_offsets]} {
    puts $report [format "macro_clock_offset_min_ns %.3f" [tcl::mathfunc::min {*}$macro_offsets]]
    puts $report [format "macro_clock_offset_max_ns %.3f" [tcl::mathfunc::max {*}$macro_offsets]]
  }
  foreach entry [lsort -index 0 $macro_pins] {
    puts $report [format "macro_clock_pin %s %.3f %+.3f" {*}$entry]
  }
  puts $report [format "clock_tree_pins %d" [expr {[llength $tree_pins] + 1}]]
  puts $report [format "clock_slew_max_ns %.3f" $slew]
  puts $report "clock_slew_worst_pin $slew_pin"
  puts $report [format "clock_slew_limit_ns %.3f" $limit]
  puts $report [format "clock_slew_over %d" $over]
  close $report
}

source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)
set_thread_count $layout_threads

# The tree is balanced at the slow corner, where nearly all of its skew is,
# on the routed wires as extraction prices them.
lassign [dict get $corners slow] cell_ending macro_ending
read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$macro_ending.lib
}
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# ROUTED PARASITICS
# without fill, scaled to the slow corner as the timing's are
# with the LEF's via cut resistances, as sign-off's extraction has them
proc read_routed_parasitics {name} {
  extract_with_lef_cuts $::platform/lef/sg13g2_tech.lef $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  set file [open $::results/$name.spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::balance_capacitance_scale PF" text]} {
    error "no capacitance unit line in $name.spef"
  }
  set file [open $::results/${name}_slow.spef w]
  puts -nonewline $file $text
  close $file
  read_spef $::results/${name}_slow.spef
  set ::arrival_offsets {}
}

# CLOCK TREE
# Each buffer of the register tree with the register clock pins below it,
# through buffers and clock gates. The SRAMs' own clock buffers stay as the
# tree stage left them.
set register_pins {}
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      lappend found [llength $::register_pins]
      lappend ::register_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[string match sg13g2_buf* $master]} {
      set below [branch_registers [[$inst findITerm X] getNet]]
      if {[llength $below] && ![string match macro_clock_buffer* [$inst getName]]} {
        dict set ::branches [$inst getName] $below
      }
      lappend found {*}$below
    } elseif {$master eq $::clock_gate} {
      lappend found {*}[branch_registers [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}
set branches {}
branch_registers [$block findNet clk]
puts "clock buffers with registers: [dict size $branches], register clock pins: [llength $register_pins]"

# A net that gains a pin loses its extracted parasitics to an estimate, and
# a new net has none, until the next extraction. The registers behind an
# inserted buffer carry the difference as an offset until then.
set arrival_offsets {}
proc arrivals {} {
  set times [lmap pin $::register_pins { get_property $pin arrival_max_rise }]
  dict for {register offset} $::arrival_offsets {
    lset times $register [expr {[lindex $times $register] + $offset}]
  }
  return $times
}

# Registers outside a window about the mean arrival at the start of a round
# are priced by the square of their distance from it, so that moving a whole
# late or early branch in counts, even where other leaves hold the extremes.
proc tail_cost {times low high} {
  set cost 0.0
  foreach time $times {
    if {$time > $high} {
      set cost [expr {$cost + ($time - $high) ** 2}]
    } elseif {$time < $low} {
      set cost [expr {$cost + ($low - $time) ** 2}]
    }
  }
  return $cost
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc load_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

proc worst_slew {inst} {
  return [expr {max([get_property [get_pins [$inst getName]/A] slew_max], [load_slew $inst])}]
}

# BALANCE
# One move resizes the tree buffer, among those above the registers outside
# the window, that lowers the cost most without widening the spread, while
# the slew at its input and loads stays within the aim or comes down towards
# it.
proc balance {round} {
  set moves 0
  set times [arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [expr {$mean - $::balance_window / 2}]
  set high [expr {$mean + $::balance_window / 2}]
  set cost [tail_cost $times $low $high]
  puts [format "balance round %d: skew %.3f ns, mean %.3f ns, cost %.5f" $round [spread $times] $mean $cost]
  while {$moves < $::balance_moves} {
    set skew [spread $times]
    set candidates {}
    dict for {name registers} $::branches {
      set weight [tail_cost [lmap register $registers { lindex $times $register }] $low $high]
      if {$weight > 0} {
        lappend candidates [list $name $weight]
      }
    }
    set candidates [lrange [lsort -real -decreasing -index 1 $candidates] 0 $::balance_candidates-1]
    set best ""
    set best_cost $cost
    foreach candidate $candidates {
      set name [lindex $candidate 0]
      set inst [$::block findInst $name]
      set original [[$inst getMaster] getName]
      set slew_before [worst_slew $inst]
      foreach cell $::branch_cells {
        if {$cell eq $original} continue
        replace_cell $name $cell
        set slew [worst_slew $inst]
        if {$slew <= max($::balance_slew, $slew_before)} {
          set trial [arrivals]
          set trial_cost [tail_cost $trial $low $high]
          if {$trial_cost < $best_cost * 0.999 && [spread $trial] <= $skew + 0.0005} {
            set best [list $name $original $cell]
            set best_cost $trial_cost
          }
        }
      }
      replace_cell $name $original
    }
    if {$best eq ""} break
    lassign $best name original cell
    replace_cell $name $cell
    set times [arrivals]
    set cost $best_cost
    incr moves
    puts [format "  %s %s to %s: skew %.3f ns, cost %.5f" $name $original $cell [spread $times] $cost]
  }
  return $moves
}

# DELAY
# A branch whose registers all arrive before the window gets a buffer in
# front of its input, beside it, sized so that the branch's mean comes
# nearest the registers' mean. Only the topmost such branch is delayed, and
# a buffer that lowers no cost, widens the spread or breaks the slew aim is
# taken out again.
proc early_branches {times low} {
  set early {}
  dict for {name registers} $::branches {
    set latest [tcl::mathfunc::max {*}[lmap register $registers { lindex $times $register }]]
    if {$latest < $low} {
      lappend early [list $name [llength $registers]]
    }
  }
  set topmost {}
  set taken {}
  foreach branch [lsort -integer -decreasing -index 1 $early] {
    set name [lindex $branch 0]
    set registers [dict get $::branches $name]
    if {[dict exists $taken [lindex $registers 0]]} continue
    foreach register $registers {
      dict set taken $register 1
    }
    lappend topmost $name
  }
  return $topmost
}

proc branch_mean {times registers} {
  return [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $times $register }]] / [llength $registers]}]
}

proc insert_delays {round} {
  set inserted 0
  set times [arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [expr {$mean - $::balance_window / 2}]
  set high [expr {$mean + $::balance_window / 2}]
  set cost [tail_cost $times $low $high]
  foreach name [early_branches $times $low] {
    if {$inserted >= $::balance_delays} break
    set registers [dict get $::branches $name]
    set skew [spread $times]
    set inst [$::block findInst $name]
    set input [[$inst findITerm A] getNet]
    set before [get_property [get_pins $name/A] arrival_max_rise]
    lassign [$inst getLocation] x y
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $::balance_delay_cells 0] \
      -load_pins [get_pins $name/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name balance_delay_${round}_${inserted}_ -net_name balance_delay_net_${round}_${inserted}_]]
    set offset [expr {$before - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    foreach register $registers {
      dict set ::arrival_offsets $register $offset
    }
    set best ""
    set best_distance 1e9
    foreach cell $::balance_delay_cells {
      replace_cell $buffer $cell
      if {[worst_slew [$::block findInst $buffer]] > $::balance_slew} continue
      set trial [arrivals]
      if {[tail_cost $trial $low $high] >= $cost * 0.999 || [spread $trial] > $skew + 0.0005} continue
      set distance [expr {abs([branch_mean $trial $registers] - $mean)}]
      if {$distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set output [[[$::block findInst $buffer] findITerm X] getNet]
      delete_instance $buffer
      disconnect_pin [$output getName] $name/A
      delete_net [$output getName]
      connect_pin [$input getName] $name/A
      foreach register $registers {
        dict unset ::arrival_offsets $register
      }
      puts [format "  no delay before %s" $name]
      continue
    }
    replace_cell $buffer $best
    dict set ::branches $buffer $registers
    set times [arrivals]
    set cost [tail_cost $times $low $high]
    incr inserted
    puts [format "  %s %s before %s, wire %.3f ns: branch mean %+.3f ns, skew %.3f ns, cost %.5f" \
      $buffer $best $name $offset [expr {[branch_mean $times $registers] - $mean}] [spread $times] $cost]
  }
  return $inserted
}

# LATE LEAVES
# A leaf whose registers all arrive after the window gets a parent of its
# own: a buffer beside its parent, on the parent's input net, that drives
# only this leaf, so that the leaf no longer waits for its siblings' load.
# The parent's input net must have room for one more load under the fanout
# limit. The leaf's registers carry its old wire's delay as an offset, since
# the new net has no extracted wire yet.
proc late_leaves {times high} {
  set late {}
  dict for {name registers} $::branches {
    set earliest [tcl::mathfunc::min {*}[lmap register $registers { lindex $times $register }]]
    if {$earliest <= $high} continue
    set driver [[[$::block findInst $name] findITerm A] getNet]
    set parent [[$driver getFirstOutput] getInst]
    if {![string match sg13g2_buf* [[$parent getMaster] getName]]} continue
    set loads 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads < 2} continue
    set input_loads 0
    foreach iterm [[[$parent findITerm A] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr input_loads }
    }
    if {$input_loads >= $::cluster_size} continue
    lappend late [list $name [tail_cost [lmap register $registers { lindex $times $register }] 0 $high]]
  }
  return [lmap leaf [lsort -real -decreasing -index 1 $late] { lindex $leaf 0 }]
}

proc split_late {round} {
  set split 0
  set times [arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [expr {$mean - $::balance_window / 2}]
  set high [expr {$mean + $::balance_window / 2}]
  set cost [tail_cost $times $low $high]
  foreach name [late_leaves $times $high] {
    if {$split >= $::balance_delays} break
    set registers [dict get $::branches $name]
    set skew [spread $times]
    set shared [[[$::block findInst $name] findITerm A] getNet]
    set parent [[$shared getFirstOutput] getInst]
    set input [[$parent findITerm A] getNet]
    # an earlier split of this round may have taken the parent net's last room
    set input_loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} { incr input_loads }
    }
    if {$input_loads >= $::cluster_size} continue
    set wire [expr {[get_property [get_pins $name/A] arrival_max_rise] - [get_property [get_pins [$parent getName]/X] arrival_max_rise]}]
    lassign [$parent getLocation] x y
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $::balance_delay_cells 0] \
      -load_pins [get_pins $name/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name balance_parent_${round}_${split}_ -net_name balance_parent_net_${round}_${split}_]]
    disconnect_pin [$shared getName] $buffer/A
    connect_pin [$input getName] $buffer/A
    set offset [expr {$wire + [get_property [get_pins [$parent getName]/A] arrival_max_rise] \
      - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    foreach register $registers {
      dict set ::arrival_offsets $register $offset
    }
    set best ""
    set best_cost $cost
    foreach cell $::balance_delay_cells {
      replace_cell $buffer $cell
      if {[worst_slew [$::block findInst $buffer]] > $::balance_slew} continue
      set trial [arrivals]
      set trial_cost [tail_cost $trial $low $high]
      if {$trial_cost < $best_cost * 0.999 && [spread $trial] <= $skew + 0.0005} {
        set best $cell
        set best_cost $trial_cost
      }
    }
    if {$best eq ""} {
      set output [[[$::block findInst $buffer] findITerm X] getNet]
      delete_instance $buffer
      disconnect_pin [$output getName] $name/A
      delete_net [$output getName]
      connect_pin [$shared getName] $name/A
      foreach register $registers {
        dict unset ::arrival_offsets $register
      }
      puts [format "  no parent of its own for %s" $name]
      continue
    }
    replace_cell $buffer $best
    set times [arrivals]
    set cost $best_cost
    incr split
    puts [format "  %s %s beside %s for %s, wire %.3f ns: branch mean %+.3f ns, skew %.3f ns, cost %.5f" \
      $buffer $best [$parent getName] $name $offset [expr {[branch_mean $times $registers] - $mean}] [spread $times] $cost]
  }
  return $split
}

# SLEW
# a tree buffer whose loads are over the aim takes the smallest size that
# meets it
proc mend_slew {} {
  set changed 0
  dict for {name registers} $::branches {
    set inst [$::block findInst $name]
    if {[load_slew $inst] <= $::balance_slew} continue
    set original [[$inst getMaster] getName]
    foreach cell $::branch_cells {
      replace_cell $name $cell
      if {[load_slew $inst] <= $::balance_slew} break
    }
    if {[load_slew $inst] > $::balance_slew} {
      replace_cell $name $original
    } else {
      incr changed
    }
    puts [format "slew at %s: %s to %s, %.3f ns" $name $original [[$inst getMaster] getName] [load_slew $inst]]
    if {[load_slew $inst] > $::balance_slew} {
      incr changed [split_long_loads $inst]
    }
  }
  return $changed
}

# A net that no size of its driver brings within the aim spans too far: each
# load over the aim, the farthest first, gets a repeater halfway along its
# wire. The balance that follows evens out the delay that the repeater adds.
proc split_long_loads {inst} {
  set repeats 0
  lassign [$inst getLocation] driver_x driver_y
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    lappend loads [list "[$load getName]/[[$iterm getMTerm] getName]" $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  foreach load [lsort -real -decreasing -index 3 $loads] {
    lassign $load pin x y
    if {[get_property [get_pins $pin] slew_max] <= $::balance_slew} continue
    set x [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]
    set count [incr ::repeaters]
    insert_buffer -buffer_cell $::balance_repeater -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name balance_repeater_${count}_ -net_name balance_repeater_net_${count}_
    incr repeats
    puts [format "repeater for %s at %.1f %.1f um" $pin $x $y]
  }
  return $repeats
}
set repeaters 0

# signal and clock nets with two pins or more and no detailed wires
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  puts "nets without detailed wires: $count"
  return $count
}

# ROUNDS
# Each round resizes on fresh parasitics, legalizes, and routes the nets that
# changed again.
for {set round 0} {$round < $balance_rounds} {incr round} {
  read_routed_parasitics balance_$round
  global_route -start_incremental
  set moves [mend_slew]
  incr moves [insert_delays $round]
  incr moves [split_late $round]
  incr moves [balance $round]
  if {$moves} {
    detailed_placement
  }
  global_route -end_incremental
  # A trial that is taken back still leaves its net without detailed wires, so
  # a round without moves routes those nets before the loop stops.
  if {!$moves} {
    if {[unwired_nets]} {
      detailed_route -output_drc $results/balance_drc_$round.rpt -verbose 1
    }
    break
  }
  detailed_route -output_drc $results/balance_drc_$round.rpt -verbose 1
}

# CHECK
read_routed_parasitics balance_check
set times [arrivals]
puts [format "balanced: skew %.3f ns, latest %.3f ns, earliest %.3f ns" \
  [spread $times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
set antennas [check_antennas -report_file $results/balance_antennas.rpt]
set report [open $results/balance_report.txt w]
puts $report [format "clock_skew_ns %.3f" [spread $times]]
puts $report "antenna_violations $antennas"
close $report
foreach name [glob -nocomplain $results/balance_*.spef] {
  file delete $name
}

write_db $results/balanced.odb
write_def $results/balanced.def

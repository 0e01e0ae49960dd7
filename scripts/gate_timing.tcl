# registers clocked through a net, down buffers and inverters only
proc gate_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc worst_hold {from to} {
  if {![llength $from] || ![llength $to]} {
    return ""
  }
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Each clock gate's enable check (setup and hold at GATE), its clock arrival
# against the mean late arrival at its own registers, and hold between gated
# and ungated registers. A table of every gate goes to table_file, and the
# worst figures are appended to file as name and value lines in ns.
proc measure_clock_gates {table_file file} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    error "no clock gate in the design"
  }

  set table [open $table_file w]
  puts $table [format "%-48s %9s %9s %9s %9s %9s %5s" gate enable_setup enable_hold gate_clock register_clock lead registers]
  set gated {}
  set worst_setup 1e9
  set worst_setup_gate ""
  set worst_hold 1e9
  set worst_lead 0.0
  foreach gate $gates {
    set name [$gate getName]
    set enable [get_pins $name/GATE]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    set gate_clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set registers [gate_registers [[$gate findITerm GCLK] getNet]]
    set arrivals {}
    foreach register $registers {
      lappend gated [$register getName]
      lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    }
    if {[llength $arrivals]} {
      set register_clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    } else {
      set register_clock $gate_clock
    }
    set lead [expr {$register_clock - $gate_clock}]
    puts $table [format "%-48s %9.3f %9.3f %9.3f %9.3f %9.3f %5d" $name $setup $hold $gate_clock $register_clock $lead [llength $registers]]
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set worst_setup_gate $name
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_lead [expr {max($worst_lead, $lead)}]
  }
  close $table

  # registers behind no gate, the reset synchronizer's included
  set gated_names [lsort -unique $gated]
  set ungated {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [lsearch -sorted $gated_names $name] < 0} {
      lappend ungated $name
    }
  }
  set gated_cells [get_cells $gated_names]
  set ungated_cells [get_cells $ungated]

  set report [open $file a]
  puts $report [format "clock_gates %d" [llength $gates]]
  puts $report [format "gated_registers %d" [llength $gated_names]]
  puts $report [format "gate_enable_setup_slack_ns %.3f" $worst_setup]
  puts $report [format "gate_enable_setup_worst %s" $worst_setup_gate]
  puts $report [format "gate_enable_hold_slack_ns %.3f" $worst_hold]
  puts $report [format "gate_register_lead_max_ns %.3f" $worst_lead]
  foreach {label from to} [list ungated_to_gated $ungated_cells $gated_cells gated_to_ungated $gated_cells $ungated_cells \
                              gated_to_gated $gated_cells $gated_cells] {
    set slack [worst_hold $from $to]
    if {$slack eq ""} {
      error "no hold path from $label registers"
    }
    puts $report [format "hold_%s_ns %.3f" $label $slack]
  }
  close $report
}

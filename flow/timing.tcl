source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_name $results/timing/${mode}_$corner
set_thread_count $threads

# ONE MODE AT ONE CORNER
lassign [dict get $corners $corner] cell_ending macro_ending
read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$macro_ending.lib
}
read_db $results/final.odb
read_spef $results/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/${config}_$mode.sdc

# SLACK
set report [open $report_name.txt w]
puts $report "mode $mode"
puts $report "corner $corner"
foreach {side check} {max setup min hold} {
  puts $report [format "%s_wns_ns %.3f" $check [sta::worst_slack -$side]]
  puts $report [format "%s_tns_ns %.3f" $check [sta::total_negative_slack -$side]]
}

# recovery and removal of the clears, worst of each; a mode whose clears are
# held by case analysis has none
foreach {side check} {max recovery min removal} {
  set paths [find_timing_paths -path_delay $side -path_group asynchronous -group_path_count 1]
  if {[llength $paths]} {
    puts $report [format "%s_wns_ns %.3f" $check [get_property [lindex $paths 0] slack]]
  } else {
    puts $report "${check}_wns_ns none"
  }
}
close $report
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $report_name.setup.rpt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 > $report_name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_name.limits.rpt

# WORST PATHS
# one path an endpoint, with each wire and fanout, for the run records
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -path_group clk -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pins fanout} -format full_clock_expanded -digits 3 > $report_name.paths_$check.rpt
}

# ENDPOINTS
# every setup endpoint within 0.5 ns of failing, with its worst path's start,
# for the path classes of the run records
set endpoints [open $report_name.endpoints.csv w]
puts $endpoints "slack_ns,startpoint,endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5] {
  puts $endpoints [format "%.3f,%s,%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $endpoints

# MEASUREMENTS
# pins over a slew limit are listed in the .slew.txt file
source scripts/clock_tree.tcl
source scripts/slew_limits.tcl
set limits [constraint_slew_limits clk $report_name.sdc]
close [open $report_name.slew.txt w]
measure_clock_tree clk [dict get $limits clock] $report_name.txt $report_name.slew.txt
measure_data_slew clk [dict get $limits data] $report_name.txt $report_name.slew.txt
measure_macro_slew [dict get $macro_input_slew $corner] $report_name.txt $report_name.slew.txt
source scripts/gate_timing.tcl
measure_clock_gates $report_name.gates.txt $report_name.txt
if {$mode eq "func"} {
  source scripts/nco_slack.tcl
  measure_nco_slack ${core_prefix}u_derotator.u_nco $report_name.txt
}

# SCAN ENABLE
# Shift times scan_en as an input, so its worst setup and hold are given for
# each kind of pin that it reaches, and any other pin is listed. A kind that it
# does not reach, or a pin of a kind without a path from it, stops the session.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set kinds {flip_flop {} clock_gate {} sram_enable {} other {}}
  foreach pin [get_fanout -from $scan_enable -endpoints_only -flat] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {$cell eq $antenna_diode} {
      continue
    } elseif {[string match sg13g2_sdf* $cell] && $name eq "SCE"} {
      dict lappend kinds flip_flop $pin
    } elseif {[string match sg13g2_slgcp* $cell] && $name eq "SCE"} {
      dict lappend kinds clock_gate $pin
    } elseif {[string match RM_IHPSG13_* $cell] && [string match *_MEN $name]} {
      dict lappend kinds sram_enable $pin
    } else {
      dict lappend kinds other $pin
    }
  }

  set report [open $report_name.txt a]
  close [open $report_name.scan_enable.rpt w]
  dict for {kind pins} $kinds {
    puts $report "scan_enable_${kind}_pins [llength $pins]"
    if {$kind eq "other"} {
      foreach pin $pins {
        puts $report "scan_enable_other_pin [get_full_name $pin]"
      }
      continue
    }
    if {![llength $pins]} {
      error "scan_en reaches no $kind pin"
    }
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -from $scan_enable -to $pins -path_delay $side \
        -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $paths] != [llength $pins]} {
        error "scan_en times $check at [llength $paths] of [llength $pins] $kind pins"
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      puts $report [format "scan_enable_%s_%s_ns %.3f" $kind $check [get_property $worst slack]]
      puts $report "scan_enable_${kind}_${check}_pin [get_full_name [get_property $worst endpoint]]"
      report_checks -from $scan_enable -to [get_property $worst endpoint] -path_delay $side \
        -format full_clock_expanded -fields {input_pins fanout} -digits 3 >> $report_name.scan_enable.rpt
    }
  }
  close $report
}

# TWO-CYCLE READS
# a derivative's constraints name the macros and capture registers of their
# two-cycle exceptions
if {[info exists two_cycle_macros]} {
  source scripts/two_cycle_reads.tcl
  measure_two_cycle_reads $two_cycle_macros $two_cycle_captures $report_name.txt $report_name.two_cycle.csv
} else {
  set report [open $report_name.txt a]
  puts $report "two_cycle_reads none"
  close $report
}

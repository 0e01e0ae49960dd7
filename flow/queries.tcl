proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc find_macro {master instance} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $instance [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $instance, found [llength $found]"
  }
  return [lindex $found 0]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_box {} {
  return [box_microns [[ord::get_db_block] getCoreArea]]
}

proc north_macros {} {
  set master $::one_port_master
  return [lmap name {u_state_ram u_gain_ram u_history_phase_ram u_history_timing_ram} {find_macro $master $::core_prefix$name?*u_macro}]
}

# corridor: full-height strip east of every macro and its corridor-side halo
proc corridor_box {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set macros_east 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macros_east [expr {max($macros_east, [lindex [box_microns [$inst getBBox]] 2])}]
  }
  set site [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set x0 [expr {$core_x0 + ceil(($macros_east + $::corridor_halo - $core_x0) / $site) * $site}]
  set x1 [expr {min($x0 + $::corridor_width, $core_x1)}]
  if {$x1 - $x0 < $::corridor_min_width} {
    error "corridor of [expr {$x1 - $x0}] um is under $::corridor_min_width um"
  }
  return [list $x0 $core_y0 $x1 $core_y1]
}

# worst and total negative slack of each corner, in ns
proc write_slack {file} {
  set report [open $file w]
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      puts $report [format "%s_wns_%s_ns %.3f" $check [$scene name] $worst]
      puts $report [format "%s_tns_%s_ns %.3f" $check [$scene name] $total]
    }
  }
  close $report
}

# The macros' inputs take more hold margin than the registers'. The extra
# margin goes in as hold uncertainty at their clock pins, which replaces the
# clock's own there.
proc widen_macro_hold {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::macro_hold_margin - $::hold_margin}] $pins
  puts "hold margin [format %.2f $::macro_hold_margin] ns at [llength $pins] macro clock pins"
}

# EXTRACTION
# The database holds 2 ohms a via cut, and the platform's layer settings
# lower that further, where the technology LEF and sign-off's extraction give
# 20 ohms a cut (Via1 to Via4). Every extraction of ours takes the cut
# resistances from the LEF, and the database gets its own back afterwards.
proc lef_cut_resistances {lef_file} {
  set tech [[ord::get_db_block] getTech]
  set resistances {}
  set layer ""
  set stream [open $lef_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
        && [$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getType] eq "CUT"} {
      dict set resistances $layer $ohms
    }
  }
  close $stream
  if {![dict size $resistances]} {
    error "no cut resistance in $lef_file"
  }
  return $resistances
}

proc extract_with_lef_cuts {lef_file rules} {
  set tech [[ord::get_db_block] getTech]
  set kept {}
  dict for {layer ohms} [lef_cut_resistances $lef_file] {
    dict set kept $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# ARRANGEMENT
# what depends on where the single-port macros stand
source flow/arrangement_$macro_arrangement.tcl

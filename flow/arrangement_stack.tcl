# STACK
# Release 3.0's arrangement: the four single-port macros in one stack under
# the north edge, two pairs that each face a channel open at both ends.

# latitude of the stack's south halo, below the gain RAM, down to a row edge
proc north_halo_y {} {
  set inst [find_macro $::one_port_master ${::core_prefix}u_gain_ram?*u_macro]
  set row [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set core_y0 [lindex [core_box] 1]
  set y [expr {[lindex [box_microns [$inst getBBox]] 1] - $::macro_halo}]
  return [expr {$core_y0 + floor(($y - $core_y0) / $row) * $row}]
}

# the channels between the facing macros of the stack, as x0 y0 x1 y1
proc stack_channels {} {
  lassign [north_macros] state gain history_phase history_timing
  lassign [box_microns [$history_timing getBBox]] x0 - x1 history_y0
  set history_y1 [lindex [box_microns [$history_phase getBBox]] 1]
  set history_y0 [lindex [box_microns [$history_timing getBBox]] 3]
  set predictor_y0 [lindex [box_microns [$gain getBBox]] 3]
  set predictor_y1 [lindex [box_microns [$state getBBox]] 1]
  return [list [list $x0 $history_y0 $x1 $history_y1] [list $x0 $predictor_y0 $x1 $predictor_y1]]
}

# CLOCK REGIONS
proc clock_regions_setup {} {
  lassign [north_macros] state gain history_phase history_timing
  lassign [box_microns [$gain getBBox]] ::stack_x0 ::stack_y0 ::stack_x1 -
}

proc clock_region {x y} {
  foreach channel [stack_channels] side {history predictor} {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [list $side [expr {$x < ($x0 + $x1) / 2 ? "west" : "east"}]]
    }
  }
  if {$y < $::stack_y0 - $::macro_halo} { return band }
  if {$x < ($::stack_x0 + $::stack_x1) / 2} { return west }
  return east
}

proc region_buffer_place {region x y index} {
  if {[llength $region] == 2} {
    lassign $region side half
    lassign [lindex [stack_channels] [expr {$side eq "history" ? 0 : 1}]] x0 y0 x1 y1
    set x [expr {$half eq "west" ? $x0 - $::macro_halo - 2 : $x1 + $::macro_halo + 2}]
    set y [expr {$y0 + $::macro_halo + ($y1 - $y0 - 2 * $::macro_halo) * fmod($index * 0.382, 1.0)}]
    return [list $x $y]
  }
  set y [expr {$::stack_y0 - $::macro_halo / 2}]
  if {$region eq "west" || ($region eq "band" && $x < ($::stack_x0 + $::stack_x1) / 2)} {
    return [list [expr {min($x, $::stack_x0 - $::macro_halo - 2)}] $y]
  }
  return [list [expr {max($x, $::stack_x1 + $::macro_halo + 2)}] $y]
}

proc regions_apart {a b} {
  set kinds [lsort [list [lindex $a 0] [lindex $b 0]]]
  return [expr {$kinds eq {east west} || $kinds in {{band history} {band predictor} {history predictor}}}]
}

proc facing_area {iterm} {
  lassign [pin_front $iterm] x y
  foreach channel [stack_channels] {
    lassign $channel x0 y0 x1 y1
    if {$y > $y0 && $y < $y1} {
      return [list [expr {$x0 - $::macro_halo}] $y0 [expr {$x1 + $::macro_halo}] $y1]
    }
  }
  lassign [core_box] core_x0 core_y0 core_x1
  set band_y1 [expr {$::stack_y0 - $::macro_halo}]
  if {$y >= $band_y1} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] faces neither a channel nor the band"
  }
  return [list $core_x0 $core_y0 $core_x1 $band_y1]
}

# HISTORY WRITE REGISTERS
# The write data and address registers stand at the history channel's mouth,
# east of the stack, in the order of their RAM pins from west to east.
proc spread_history_writers {insts width depth} {
  set block [ord::get_db_block]
  lassign [north_macros] state gain history_phase history_timing
  set x0 [expr {[lindex [box_microns [$history_timing getBBox]] 2] + $::macro_halo}]
  set x1 [expr {$x0 + $width}]
  set middle [expr {([lindex [box_microns [$history_timing getBBox]] 3] + [lindex [box_microns [$history_phase getBBox]] 1]) / 2}]
  set y0 [expr {$middle - $depth / 2}]
  set y1 [expr {$middle + $depth / 2}]
  set rows {}
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_y0 >= $y0 && $row_y1 <= $y1 && $row_x0 <= $x0 && $row_x1 >= $x1} {
      lappend rows $row_y0
    }
  }
  set rows [lsort -real -unique $rows]
  if {![llength $rows]} {
    error "no row spans x $x0 to $x1 at the history channel's mouth"
  }
  set core_x0 [lindex [core_box] 0]
  set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set count [llength $insts]
  set columns [expr {($count + [llength $rows] - 1) / [llength $rows]}]
  set index 0
  foreach inst $insts {
    set column [expr {$index / [llength $rows]}]
    set x [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site) * $site}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [lindex $rows [expr {$index % [llength $rows]}]]]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "%d registers at the history channel's mouth, x %.1f to %.1f um, %d rows" $count $x0 $x1 [llength $rows]]
}

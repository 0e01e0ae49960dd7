# NORTH ROWS
# The derivative's arrangement: two north rows of two single-port macros,
# flush with the west edge. The outer row faces the history channel, the
# inner row turns its back to it and faces the band.

# latitude of the inner row's south halo, down to a row edge
proc north_halo_y {} {
  set inst [find_macro $::one_port_master ${::core_prefix}u_state_ram?*u_macro]
  set row [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set core_y0 [lindex [core_box] 1]
  set y [expr {[lindex [box_microns [$inst getBBox]] 1] - $::macro_halo}]
  return [expr {$core_y0 + floor(($y - $core_y0) / $row) * $row}]
}

# the history channel between the rows, out to the outer row's east end, and
# the inner row's gap, as x0 y0 x1 y1
proc history_channel_box {} {
  lassign [north_macros] state gain history_phase history_timing
  lassign [box_microns [$state getBBox]] x0 - - y0
  lassign [box_microns [$history_timing getBBox]] - y1 x1 -
  return [list $x0 $y0 $x1 $y1]
}

proc inner_gap_box {} {
  lassign [north_macros] state gain
  lassign [box_microns [$state getBBox]] - y0 x0 y1
  set x1 [lindex [box_microns [$gain getBBox]] 0]
  return [list $x0 $y0 $x1 $y1]
}

# CLOCK REGIONS
# The history channel, the band under the inner row, the band over the south
# row and the corridor with the east strip. The channel is apart from both
# bands: a branch that served the channel and a band ran through the inner
# gap or round the rows' east end. The corridor reaches every region. Where a
# clock net spans regions that are apart, the loads of every region other
# than the driver's get a buffer: in the channel above the inner gap, below
# the gap for the inner band, at the loads' middle for the south band, and
# at the corridor's west edge under the inner row for the corridor.
proc clock_regions_setup {} {
  set ::history_channel_box [history_channel_box]
  set ::inner_gap_box [inner_gap_box]
  set ::band_y1 [expr {[lindex $::inner_gap_box 1] - $::macro_halo}]
  set south [find_macro $::two_port_master ${::core_prefix}u_segment_ram?*u_macro]
  set ::band_middle [expr {([lindex [box_microns [$south getBBox]] 3] + $::macro_halo + $::band_y1) / 2}]
  set ::corridor_x0 [lindex [corridor_box] 0]
}

proc clock_region {x y} {
  if {$x >= $::corridor_x0} { return corridor }
  lassign $::history_channel_box x0 y0 x1 y1
  if {$y > $y0 && $y < $y1} { return history }
  if {$y >= $::band_middle} { return inner_band }
  return south_band
}

proc region_buffer_place {region x y index} {
  lassign $::inner_gap_box x0 y0 x1 y1
  set gap_x [expr {($x0 + $x1) / 2}]
  switch $region {
    history {
      lassign $::history_channel_box - channel_y0 - channel_y1
      set spread [expr {($channel_y1 - $channel_y0 - 2 * $::macro_halo) * fmod($index * 0.382, 1.0)}]
      return [list $gap_x [expr {$channel_y0 + $::macro_halo + $spread}]]
    }
    inner_band { return [list $gap_x [expr {$::band_y1 - 2}]] }
    south_band { return [list $x $::band_middle] }
    default { return [list [expr {max($x, $::corridor_x0 + 2)}] [expr {$::band_y1 - 2}]] }
  }
}

proc regions_apart {a b} {
  return [expr {[lsort [list $a $b]] in {{history inner_band} {history south_band}}}]
}

# The channel holds few registers on the free clock, and the tree builder
# may give them no leaf buffer of their own. A pin that faces the channel
# therefore takes its feed from a leaf in the channel or in the inner band,
# whose clock reaches it through the inner gap; its own buffer stands in
# front of it in the channel.
proc facing_area {iterm} {
  lassign [pin_front $iterm] x y
  lassign $::history_channel_box x0 y0 x1 y1
  if {$y > $y0 && $y < $y1} {
    return [list $x0 $::band_middle [expr {$x1 + $::corridor_halo}] $y1]
  }
  lassign [core_box] core_x0 core_y0 core_x1
  if {$y >= $::band_y1} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] faces neither the channel nor the band"
  }
  return [list $core_x0 $core_y0 $core_x1 $::band_y1]
}

# HISTORY WRITE REGISTERS
# The write data and address registers stand below the inner row's gap,
# spread along the row in the order of their RAM pins, so that their nets
# reach the channel through the gap. Left to the placer in release 1.2 they
# sat by the record output, and half their nets took the corridor's mouth,
# which the soft-bit bus already fills.
proc spread_history_writers {insts width depth} {
  set block [ord::get_db_block]
  lassign [inner_gap_box] gap_x0 - gap_x1 -
  set gap_x [expr {($gap_x0 + $gap_x1) / 2}]
  set x0 [expr {$gap_x - $width / 2}]
  set x1 [expr {$gap_x + $width / 2}]
  set y1 [north_halo_y]
  set rows {}
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_y0 >= $y1 - $depth && $row_y1 <= $y1 + 0.005 && $row_x0 <= $x0 && $row_x1 >= $x1} {
      lappend rows $row_y0
    }
  }
  set rows [lsort -real -unique $rows]
  if {![llength $rows]} {
    error "no row spans x $x0 to $x1 below the inner row"
  }
  set core_x0 [lindex [core_box] 0]
  set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set count [llength $insts]
  set index 0
  foreach inst $insts {
    set x [expr {$x0 + ($x1 - $x0) * ($index + 0.5) / $count}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site) * $site}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [lindex $rows [expr {$index % [llength $rows]}]]]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "%d registers below the inner gap, x %.1f to %.1f um, %d rows" $count $x0 $x1 [llength $rows]]
}

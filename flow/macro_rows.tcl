source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)

read_db $results/floorplan.odb
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

set segment [find_macro $two_port_master ${core_prefix}u_segment_ram?*u_macro]
set difference [find_macro $two_port_master ${core_prefix}u_difference_ram?*u_macro]
lassign [north_macros] state gain history_phase history_timing

proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }

# SOUTH ROW
# flush with the south and west core edges, mirrored so that the pins face north
place_macro -macro_name [$segment getName] -location [list $core_x0 $core_y0] -orientation MX -exact
set x [expr {$core_x0 + [width_of $segment] + $south_gap}]
place_macro -macro_name [$difference getName] -location [list $x $core_y0] -orientation MX -exact

# NORTH OUTER ROW
# flush with the north edge, pins facing south into the history channel; the
# phase RAM west, the timing RAM east, as in release 2.0. A west channel
# between the rows and the west edge opens the history channel's west end.
set rows_x0 [expr {$core_x0 + $west_channel}]
set outer_y [expr {$core_y1 - [height_of $history_phase]}]
place_macro -macro_name [$history_phase getName] -location [list $rows_x0 $outer_y] -orientation R0 -exact
set x [expr {$rows_x0 + [width_of $history_phase] + $north_gap}]
place_macro -macro_name [$history_timing getName] -location [list $x $outer_y] -orientation R0 -exact

# NORTH INNER ROW
# one channel below the outer row, its back to the channel and its pins
# facing south to the predictor in the band
set inner_y [expr {$outer_y - $history_channel - [height_of $state]}]
place_macro -macro_name [$state getName] -location [list $rows_x0 $inner_y] -orientation R0 -exact
set x [expr {$rows_x0 + [width_of $state] + $north_gap}]
place_macro -macro_name [$gain getName] -location [list $x $inner_y] -orientation R0 -exact

foreach inst [list $segment $difference $state $gain $history_phase $history_timing] {
  $inst setPlacementStatus FIRM
}

# HALOS
# left bottom right top; the east macros of the north rows keep the
# narrower halo towards the corridor
set halo [ord::microns_to_dbu $macro_halo]
set narrow [ord::microns_to_dbu $corridor_halo]
foreach inst [list $segment $difference $state $history_phase] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst [list $gain $history_timing] {
  odb::dbBox_create $inst $halo $halo $narrow $halo
}

# the legalizer ignores instance halos, so each halo is also a hard blockage;
# rows stop at the narrow halo and the blockages keep the wider ones clear
foreach inst [list $segment $difference $state $gain $history_phase $history_timing] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set margin [box_microns [$inst getHalo]]
  set x0 [expr {max($core_x0, $x0 - [lindex $margin 0])}]
  set y0 [expr {max($core_y0, $y0 - [lindex $margin 1])}]
  set x1 [expr {min($core_x1, $x1 + [lindex $margin 2])}]
  set y1 [expr {min($core_y1, $y1 + [lindex $margin 3])}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
cut_rows -halo_width_x $corridor_halo -halo_width_y $macro_halo

# A row that ends less than 1 um from a halo above or below it loses its
# part beside the macro. Flush with the north edge of this core, the outer
# row's halo begins 0.34 um above a row edge, and the grid could put no via
# stack on that row's VSS rail under the halo's edge.
proc trim_rows_near {x0 y0 x1 y1 clearance} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_x1 <= $x0 || $row_x0 >= $x1} continue
    if {!($row_y1 > $y0 - $clearance && $row_y1 <= $y0) && !($row_y0 < $y1 + $clearance && $row_y0 >= $y1)} continue
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {part_x0 part_x1} [list $row_x0 $x0 $x1 $row_x1] {
      set count [expr {int(floor(($part_x1 - $part_x0) / $site_width + 1e-6))}]
      if {$part_x1 <= $part_x0 || $count < 1} continue
      if {$part_x0 == $x1} {
        set part_x0 [expr {$row_x0 + ceil(($x1 - $row_x0) / $site_width - 1e-6) * $site_width}]
        set count [expr {int(floor(($row_x1 - $part_x0) / $site_width + 1e-6))}]
      }
      odb::dbRow_create $block ${name}_[expr {$part_x0 == $row_x0 ? "west" : "east"}] $site \
        [ord::microns_to_dbu $part_x0] [ord::microns_to_dbu $row_y0] $orient HORIZONTAL $count [$site getWidth]
    }
  }
}
foreach inst [list $segment $difference $state $gain $history_phase $history_timing] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set margin [box_microns [$inst getHalo]]
  trim_rows_near [expr {$x0 - [lindex $margin 0]}] [expr {$y0 - [lindex $margin 1]}] \
    [expr {$x1 + [lindex $margin 2]}] [expr {$y1 + [lindex $margin 3]}] 1.0
}

# No rows in the gaps between the macros of a row, out to their halos. Their
# rails would take a stacked via up to each TopMetal1 strap across the gap,
# and each stack closes tracks that the history nets need in the inner gap.
proc remove_rows_in {x0 y0 x1 y1} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_x0 >= $x0 - 0.005 && $row_x1 <= $x1 + 0.005 && $row_y0 < $y1 && $row_y1 > $y0} {
      odb::dbRow_destroy $row
    }
  }
}

# BLOCKAGES
# a soft blockage keeps logic out of each gap, which the routes and the
# history bus pass through
foreach {west east} [list $segment $difference $state $gain $history_phase $history_timing] {
  lassign [box_microns [$west getBBox]] - y0 x0 y1
  set x1 [lindex [box_microns [$east getBBox]] 0]
  remove_rows_in $x0 [expr {$y0 - $macro_halo}] $x1 [expr {$y1 + $macro_halo}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# the history channel holds the history interface registers: a density
# limit keeps room for them and for the bus that leaves through the inner gap
set channel_x1 [lindex [box_microns [$history_timing getBBox]] 2]
set channel_y0 [expr {$inner_y + [height_of $state]}]
create_blockage -region [list $core_x0 $channel_y0 $channel_x1 $outer_y] -max_density $channel_density

puts "corridor [corridor_box]"
puts "inner row halo at y [north_halo_y]"

write_db $results/macros.odb
write_def $results/macros.def

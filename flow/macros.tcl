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

# STACK
# Two single-port macros never fit side by side beside the corridor, so the
# four stand in one stack under the north edge, centred between the west edge
# and the corridor. Each pair faces a channel that opens at both ends: the
# history pair the channel of its interface registers, the predictor pair the
# predictor's. The pairs stand back to back.
set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set room [expr {[lindex [corridor_box] 0] - $core_x0 - [width_of $history_phase]}]
set stack_x [expr {$core_x0 + round($room / 2 / $site) * $site}]
set y [expr {$core_y1 - [height_of $history_phase]}]
place_macro -macro_name [$history_phase getName] -location [list $stack_x $y] -orientation R0 -exact
set history_channel_y1 $y
set y [expr {$y - $history_channel - [height_of $history_timing]}]
place_macro -macro_name [$history_timing getName] -location [list $stack_x $y] -orientation MX -exact
set history_channel_y0 [expr {$y + [height_of $history_timing]}]
set y [expr {$y - $stack_gap - [height_of $state]}]
place_macro -macro_name [$state getName] -location [list $stack_x $y] -orientation R0 -exact
set y [expr {$y - $predictor_channel - [height_of $gain]}]
place_macro -macro_name [$gain getName] -location [list $stack_x $y] -orientation MX -exact

foreach inst [list $segment $difference $state $gain $history_phase $history_timing] {
  $inst setPlacementStatus FIRM
}

# HALOS
# left bottom right top; the difference RAM keeps the narrower halo towards
# the corridor
set halo [ord::microns_to_dbu $macro_halo]
set narrow [ord::microns_to_dbu $corridor_halo]
foreach inst [list $segment $state $gain $history_phase $history_timing] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
odb::dbBox_create $difference $halo $halo $narrow $halo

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

# No rows between the south row's macros, out to their halos, nor between
# the stack's backs. Their rails would take a stacked via up to each
# TopMetal1 strap across the gap for no cell.
proc remove_rows_in {x0 y0 x1 y1} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_x0 >= $x0 - 0.005 && $row_x1 <= $x1 + 0.005 && $row_y0 < $y1 && $row_y1 > $y0} {
      odb::dbRow_destroy $row
    }
  }
}
lassign [box_microns [$segment getBBox]] - south_y0 south_x0 south_y1
set south_x1 [lindex [box_microns [$difference getBBox]] 0]
remove_rows_in $south_x0 [expr {$south_y0 - $macro_halo}] $south_x1 [expr {$south_y1 + $macro_halo}]
lassign [box_microns [$history_timing getBBox]] stack_x0 back_y1 stack_x1 -
set back_y0 [lindex [box_microns [$state getBBox]] 3]
remove_rows_in $stack_x0 [expr {$back_y0 - $macro_halo}] [expr {$stack_x1 + $macro_halo}] [expr {$back_y1 + $macro_halo}]

# BLOCKAGES
# a soft blockage keeps logic out of the south row's gap, which the routes
# pass through
create_blockage -region [list $south_x0 $south_y0 $south_x1 $south_y1] -soft

# the history channel holds the history interface registers: a density limit
# keeps room for them and for the bus that leaves through its mouth
create_blockage -region [list $stack_x $history_channel_y0 [lindex [box_microns [$history_phase getBBox]] 2] $history_channel_y1] \
  -max_density $channel_density

puts "corridor [corridor_box]"
puts "stack halo at y [north_halo_y]"

write_db $results/macros.odb
write_def $results/macros.def

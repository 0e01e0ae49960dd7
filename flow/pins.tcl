source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)

read_db $results/macros.odb
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# pins of one edge, centred on a latitude and listed north to south
proc place_column {names x center layer size pitch} {
  set y [expr {$center + ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [snap $y $::track_pitch_y]] \
      -pin_size $size -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# WEST AND EAST
# Both columns are centred on the logic band between the south row and the
# stack. The east edge has no macro, so its pins stand twice as far apart,
# one to a row or so, and their buffers stand in line with them.
set segment [find_macro $two_port_master ${core_prefix}u_segment_ram?*u_macro]
set band_y0 [expr {[lindex [box_microns [$segment getBBox]] 3] + $macro_halo}]
set band_y1 [north_halo_y]
set band_center [expr {($band_y0 + $band_y1) / 2.0}]
set west [ports_matching {cfg_* clk rst_n smp_in_* scan_*}]
set east [ports_matching {smp_out_* rec_*}]
place_column $west $die_x0 $band_center $side_pin_layer {0.8 0.2} $side_pin_pitch
place_column $east $die_x1 $band_center $side_pin_layer {0.8 0.2} $east_pin_pitch

# SOFT-BIT BUS
# sb_in on the south edge and sb_out on the north edge share each x inside the
# corridor, bit 0 westmost; two Metal4 tracks apart where the corridor allows
lassign [corridor_box] corridor_x0 - corridor_x1 -
set bits [llength [ports_matching {sb_in*}]]
set pitch [expr {2 * $track_pitch_x}]
if {$bits * $pitch > $corridor_x1 - $corridor_x0} {
  set pitch $track_pitch_x
}
if {$bits * $pitch > $corridor_x1 - $corridor_x0} {
  error "$bits soft-bit pins at $pitch um do not fit the corridor"
}
set x [snap [expr {($corridor_x0 + $corridor_x1 - ($bits - 1) * $pitch) / 2.0}] $track_pitch_x]
set order [open $results/sb_pin_order.csv w]
puts $order "bit,x_um,south_pin,north_pin,layer"
for {set bit 0} {$bit < $bits} {incr bit} {
  place_pin -pin_name "sb_in\[$bit\]" -layer $bus_pin_layer -location [list $x $die_y0] \
    -pin_size {0.2 0.8} -force_to_die_boundary
  place_pin -pin_name "sb_out\[$bit\]" -layer $bus_pin_layer -location [list $x $die_y1] \
    -pin_size {0.2 0.8} -force_to_die_boundary
  puts $order [format "%d,%.2f,sb_in\[%d\],sb_out\[%d\],%s" $bit $x $bit $bit $bus_pin_layer]
  set x [expr {$x + $pitch}]
}
close $order

write_db $results/pins.odb
write_def $results/pins.def

source flow/settings.tcl
source flow/libraries.tcl
set results $::env(RESULTS)

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_kit/lef/$master.lef
}
read_verilog $results/synth.v
link_design $top_module
read_sdc $func_sdc

# CORE SIZE
# every instance counts, macros included, as initialize_floorplan counts utilization
set block [ord::get_db_block]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight]}]
}
set instance_area [expr {$instance_area / [$block getDbUnitsPerMicron] ** 2}]

# CORE SIZE FROM UTILIZATION
# height in whole rows and width in whole sites, as near the aspect as they go
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_area [expr {$instance_area / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]
set starting_utilization [expr {$instance_area / ($width * $height)}]

# FLOORS
# The widest row with the narrowest corridor (80 um, or the soft-bit pins at
# one track if wider) across the width, and the south row, the west pin
# column and the single-port macros across the height: a stack of four, or
# two north rows with the history channel between them.
set one_port [[ord::get_db] findMaster $one_port_master]
set two_port [[ord::get_db] findMaster $two_port_master]
set one_port_width [ord::dbu_to_microns [$one_port getWidth]]
set one_port_height [ord::dbu_to_microns [$one_port getHeight]]
set two_port_width [ord::dbu_to_microns [$two_port getWidth]]
set two_port_height [ord::dbu_to_microns [$two_port getHeight]]
set west_pins 0
set bus_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(cfg_|smp_in_|scan_|clk$|rst_n$)} [$bterm getName]]} { incr west_pins }
  if {[string match {sb_in*} [$bterm getName]]} { incr bus_pins }
}
set corridor_least [expr {max($corridor_min_width, $bus_pins * $track_pitch_x)}]
set least_width [expr {2 * $two_port_width + $south_gap + $corridor_halo + $corridor_least}]
if {$macro_arrangement eq "stack"} {
  set north_height [expr {4 * $one_port_height + $history_channel + $stack_gap + $predictor_channel}]
} else {
  set least_width [expr {max($least_width, 2 * $one_port_width + $north_gap + $corridor_halo + $corridor_least)}]
  set north_height [expr {2 * $one_port_height + $history_channel}]
}
set least_height [expr {$two_port_height + 2 * $macro_halo + $west_pins * $side_pin_pitch + $north_height}]
puts [format "core %.2f x %.2f um, instances %.0f um2, starting utilization %.4f, least %.2f x %.2f um" \
  $width $height $instance_area $starting_utilization $least_width $least_height]
if {abs($starting_utilization - $utilization) > 0.005 || abs($width / $height - $aspect) > 0.01} {
  error [format "core %.2f x %.2f um misses the utilization or the aspect" $width $height]
}
if {$width < $least_width || $height < $least_height} {
  error [format "core %.2f x %.2f um is under the %.2f x %.2f um that the macros need" \
    $width $height $least_width $least_height]
}

# DIE
lassign $core_margin bottom top left right
set die_area [expr {($left + $width + $right) * ($bottom + $height + $top)}]
puts [format "die %.2f x %.2f um, %.0f um2 against %.0f um2" \
  [expr {$left + $width + $right}] [expr {$bottom + $height + $top}] $die_area $die_area_limit]
if {$die_area > $die_area_limit} {
  error [format "die of %.0f um2 is over the %.0f um2 limit" $die_area $die_area_limit]
}

# ROWS AND TRACKS
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$left + $width + $right}] [expr {$bottom + $height + $top}]] \
  -core_area [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

write_db $results/floorplan.odb
write_def $results/floorplan.def

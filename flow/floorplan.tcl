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
link_design contrail_bht
read_sdc constraints/contrail_bht_func.sdc

# CORE SIZE
# every instance counts, macros included, as initialize_floorplan counts utilization
set block [ord::get_db_block]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight]}]
}
set instance_area [expr {$instance_area / [$block getDbUnitsPerMicron] ** 2}]
set width [lindex $core_size 0]
set height [lindex $core_size 1]
set starting_utilization [expr {$instance_area / ($width * $height)}]

# WIDTH RULE
# the north rows, their corridor-side halo and the narrowest corridor must fit
set north_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set north_row [expr {2 * [ord::dbu_to_microns [$north_master getWidth]] + $north_gap}]
set least_width [expr {$north_row + $corridor_halo + $corridor_min_width}]
puts [format "core %.2f x %.2f um, instances %.0f um2, starting utilization %.4f, least width %.2f um" \
  $width $height $instance_area $starting_utilization $least_width]
if {$width < $least_width} {
  error [format "core width %.2f um is under the %.2f um that the north rows need" $width $least_width]
}

# ROWS AND TRACKS
lassign $core_margin bottom top left right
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

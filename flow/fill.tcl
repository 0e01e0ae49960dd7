source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)
set_thread_count $threads

read_db $results/final.odb

# RULES
# a run-time copy of the platform's rules without the chip's layers
set rules $results/fill_rules.json
puts [exec python3 scripts/fill_rules.py $platform/fill.json $rules --keep {*}$fill_layers \
  --tight {*}$metal_fill_layers --space $metal_fill_space --sizes {*}$metal_fill_sizes]

# METAL FILL
set block [ord::get_db_block]
if {[llength [$block getFills]] > 0} {
  error "[llength [$block getFills]] fill shapes already in [$block getName]"
}
density_fill -rules $rules

# FILL PER LAYER
set area [dict create]
set shapes [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  if {![dict exists $shapes $layer]} {
    dict set shapes $layer 0
    dict set area $layer 0.0
  }
  dict incr shapes $layer
  dict set area $layer [expr {[dict get $area $layer] + [microns [$box dx]] * [microns [$box dy]]}]
}
set report [open $results/fill_report.txt w]
foreach layer $fill_layers {
  if {![dict exists $shapes $layer]} {
    error "no fill on $layer"
  }
  set line [format "%s %d %.0f" $layer [dict get $shapes $layer] [dict get $area $layer]]
  puts $report $line
  puts "fill $line"
}
close $report

write_db $results/fill.odb
write_def $results/fill.def

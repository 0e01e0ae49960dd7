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

# CLOCK KEEP-OUT
# Fill beside and over the clock wires slowed the long trunks most and took
# the routed skew from 0.077 to 0.129 ns, so fill is taken off the layers
# above and below every clock wire and kept clock_fill_space away from it.
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
set beside [ord::microns_to_dbu $clock_fill_space]
set bucket [ord::microns_to_dbu 20]
set keepouts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set index [lsearch $routing [[$shape getTechLayer] getName]]
    foreach {offset margin} [list -1 0 0 $beside 1 0] {
      set layer [lindex $routing [expr {$index + $offset}]]
      if {$index + $offset < 0 || $layer eq ""} continue
      set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      for {set x [expr {[lindex $box 0] / $bucket}]} {$x <= [lindex $box 2] / $bucket} {incr x} {
        for {set y [expr {[lindex $box 1] / $bucket}]} {$y <= [lindex $box 3] / $bucket} {incr y} {
          dict lappend keepouts $layer,$x,$y $box
        }
      }
    }
  }
}

proc in_keepout {keepouts bucket layer rect} {
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
    for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
      if {![dict exists $keepouts $layer,$x,$y]} continue
      foreach box [dict get $keepouts $layer,$x,$y] {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
          return 1
        }
      }
    }
  }
  return 0
}

set removed 0
foreach fill [$block getFills] {
  if {[in_keepout $keepouts $bucket [[$fill getTechLayer] getName] [$fill getRect]]} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill shapes off the clock wires: $removed"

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

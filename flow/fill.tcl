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

# GAP FILL
# The fill's shapes come in a few sizes on a grid, and on Metal2 and Metal3
# they left the block under the kit's 35% (32.2 and 33.7%), where the wires
# of the denser core leave narrow, uneven gaps. On those layers the gaps that
# stay free of metal, macros and the clock keep-outs by the fill space are
# filled instead as they lie, cut into squares of gap_fill_pitch um, with
# every part under the kit's 1 um fill width left out (scripts/gap_fill.py).
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $gap_fill_layers} {
    odb::dbFill_destroy $fill
  }
}
write_def $results/fill_base.def
set keepout_file [open $results/fill_keepouts.txt w]
dict for {key boxes} $keepouts {
  set layer [lindex [split $key ,] 0]
  if {$layer ni $gap_fill_layers} continue
  foreach box $boxes {
    puts $keepout_file "$layer $box"
  }
}
close $keepout_file
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend lef_files $sram_kit/lef/$master.lef
}
exec klayout -b -r scripts/gap_fill.py -rd def_file=$results/final.def -rd fill_file=$results/fill_base.def \
  -rd tech_file=$platform/sg13g2.lyt -rd lef_files=$lef_files -rd layers=$gap_fill_layers \
  -rd keepouts=$results/fill_keepouts.txt -rd core_box=[core_box] -rd space=$metal_fill_space \
  -rd width=$gap_fill_width -rd pitch=$gap_fill_pitch -rd out_file=$results/gap_fill.txt > $results/gap_fill.log 2>@1
puts [exec grep "^gap fill" $results/gap_fill.log]
set tech [[ord::get_db] getTech]
set stream [open $results/gap_fill.txt]
set added 0
while {[gets $stream line] >= 0} {
  lassign $line layer x0 y0 x1 y1
  odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x0 $y0 $x1 $y1
  incr added
}
close $stream
if {!$added} {
  error "no gap fill on $gap_fill_layers"
}
puts "gap fill shapes: $added"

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

# Outline, areas and utilization of the placed design, appended to a report:
# cells without fill, macros, and both over the core area
proc measure_outline {file} {
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cells 0.0
  set macros 0.0
  set cell_count 0
  set fill_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fill_count
    } else {
      set cells [expr {$cells + $area}]
      incr cell_count
    }
  }
  set core_width [expr {[$core dx] * $to_um}]
  set core_height [expr {[$core dy] * $to_um}]
  set core_area [expr {$core_width * $core_height}]
  set report [open $file a]
  puts $report [format "die_width_um %.2f" [expr {[$die dx] * $to_um}]]
  puts $report [format "die_height_um %.2f" [expr {[$die dy] * $to_um}]]
  puts $report [format "core_width_um %.2f" $core_width]
  puts $report [format "core_height_um %.2f" $core_height]
  puts $report [format "core_aspect %.3f" [expr {$core_width / $core_height}]]
  puts $report [format "core_area_um2 %.0f" $core_area]
  puts $report [format "placed_cells %d" $cell_count]
  puts $report [format "fill_cells %d" $fill_count]
  puts $report [format "cell_area_um2 %.0f" $cells]
  puts $report [format "macro_area_um2 %.0f" $macros]
  puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cells + $macros) / $core_area}]]
  close $report
}

source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)

read_db $results/scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Budget: 3% of 1.2 V is 36 mV a rail. At an assumed 0.2 W over the planned 2.1 mm2
# (78 nA/um2) and with the chip's TopMetal2 pairs feeding every 100 um:
# - Metal1 rail, 0.44 um at 0.135 ohm/sq, a VDD rail every 7.56 um fed every
#   100 um by TopMetal1: 0.59 uA/um x 0.31 ohm/um x 100^2 / 8 = 0.2 mV
# - via stack to TopMetal1, two cuts a level ($rail_stack_columns), 20 ohm a cut
#   on Via1 to Via4 and 4 ohm on TopVia1: 59 uA x 42 ohm = 2.5 mV
# - TopMetal1 strap, 4 um at 0.021 ohm/sq, 7.8 uA/um over 100 um between
#   feeds: 7.8 uA/um x 5.3 mohm/um x 100^2 / 8 = 0.05 mV
# - Metal5 straps tie the TopMetal1 straps together and carry the macros
# Drop leaves wide margin, so the pitches follow routing room: the straps
# take 8% of TopMetal1 and 2% of Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Metal5 straps lie between two rails, an even number of rows apart, so that
# the stacked vias from the rails to TopMetal1 pass beside them
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set pitch [expr {round($strap_pitch / (2 * $row_height)) * 2 * $row_height}]
set offset [expr {($row_height - $strap_width) / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_strap_width -pitch $supply_strap_pitch \
  -offset [expr {$supply_strap_pitch / 4}]
# Each rail's stack to a TopMetal1 strap is held to two columns of cuts, so
# that it closes about one um of vertical tracks on Metal2 to Metal5 instead
# of the strap's four; the drop leaves room for the fewer cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAM supply pins run upright on Metal4 in bands: VDD! under the
# periphery, VDDARRAY! under the array, VSS! over the full height. A pitch
# of at most (band - strap width) / 2.5 puts two straps of each net across the
# narrowest band, whatever the offset and orientation. At 2.2 um a strap
# carries the 4.4 mA that Metal5 allows, and the straps take about a third of
# Metal5 over the macros.
proc supply_bands {master} {
  set bands {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set y0 -1e9
    set y1 1e9
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set y0 [expr {max($y0, [microns [$box yMin]])}]
        set y1 [expr {min($y1, [microns [$box yMax]])}]
      }
    }
    lappend bands [$mterm getName] $y0 $y1
  }
  return $bands
}

set narrowest 1e9
foreach name $sram_masters {
  foreach {pin y0 y1} [supply_bands [[ord::get_db] findMaster $name]] {
    set narrowest [expr {min($narrowest, $y1 - $y0)}]
  }
}
set macro_pitch [expr {floor(($narrowest - $macro_strap_width) / 2.5 / $track_pitch_y) * $track_pitch_y}]
puts [format "narrowest supply band %.3f um, macro strap pitch %.2f um" $narrowest $macro_pitch]

define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_pitch -offset [expr {$macro_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

file delete $results/pdn_failed_vias.rpt
pdngen -failed_via_report $results/pdn_failed_vias.rpt

# a via stack that the grid could not place leaves a rail fed from fewer straps
if {[file exists $results/pdn_failed_vias.rpt] && [file size $results/pdn_failed_vias.rpt] > 0} {
  error "vias of the grid failed, see $results/pdn_failed_vias.rpt"
}

# STRAPS OVER THE BANDS
# count the Metal5 straps of the right net that lie across each placed band
proc strap_spans {net layer} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend spans [box_microns $wire]
    }
  }
  return $spans
}
set spans [dict create VDD [strap_spans VDD Metal5] VSS [strap_spans VSS Metal5]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  lassign [box_microns [$inst getBBox]] macro_x0 macro_y0 macro_x1 macro_y1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [[$iterm getNet] getName]
    set y0 -1e9
    set y1 1e9
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      set y0 [expr {max($y0, [microns [$box yMin]])}]
      set y1 [expr {min($y1, [microns [$box yMax]])}]
    }
    set count 0
    foreach span [dict get $spans $net] {
      lassign $span x0 sy0 x1 sy1
      if {$sy0 >= $y0 && $sy1 <= $y1 && $x0 < $macro_x1 && $x1 > $macro_x0} { incr count }
    }
    puts [format "%s %s band %.2f-%.2f: %d straps" [$inst getName] [[$iterm getMTerm] getName] $y0 $y1 $count]
    if {$count < 2} {
      error "[$inst getName] [[$iterm getMTerm] getName] has $count Metal5 straps across its band"
    }
  }
}

write_db $results/pdn.odb
write_def $results/pdn.def

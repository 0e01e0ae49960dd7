source flow/settings.tcl
set results $::env(RESULTS)

read_db $results/pins.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLIP-FLOPS
# each flip-flop takes its scan twin under the same name; the reset
# synchronizer stays as it is, since scan mode bypasses it
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  if {[string match ${core_prefix}u_reset_synchronizer?* $name]} {
    incr kept
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  # until the chains are stitched, scan data holds the flip-flop's own output
  if {[dict exists $pins Q]} {
    [$twin findITerm SCD] connect [dict get $pins Q]
  } else {
    [$twin findITerm SCD] connect [dict get $pins Q_N]
  }
  incr swapped
}
puts "scan flip-flops $swapped, kept $kept"

write_db $results/scan.odb
write_def $results/scan.def

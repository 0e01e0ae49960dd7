source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
foreach command $estimate_commands {
  {*}$command
}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

widen_macro_hold

# INPUT DIODES
# The abstract gives the chip's router no gate area on our pins, so a long wire
# of the chip's could charge an input buffer's gate unseen. Each input gets a
# diode beside the cell it drives, tied in on the lowest layers.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set input_diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    error "input [$port getName] drives nothing"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set diode [odb::dbInst_create $block $diode_master "input_diode_$input_diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr input_diodes
}
puts "input diodes: $input_diodes"
global_connect
detailed_placement
check_placement -verbose

# CAPACITY
# Metal2 is crowded by the cell pins and slows the detailed router, so the
# global router keeps more of it free
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router writes a congestion report only where an edge is over, so the
# reports of an earlier run go first.
file delete $results/congestion.rpt $results/congestion_repaired.rpt
global_route -congestion_iterations 100 -congestion_report_file $results/congestion.rpt -verbose
# a route that ends over the adjusted capacity says so before this line
puts "global route ended: first route"

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
puts "global route ended: first repair"

# SLEW OF THE NEW NETS
# The nets that the repairs make are routed only as their session ends, and
# until then their estimates run straight across the macros. A scan net from
# under the state RAM to the channel took 1,630 um through the gap, so the
# slews are repaired once more on the routes. Hold repair also turns buffers
# into delay cells, which then drive long wires, and repairing those slews
# takes back some of the hold it gained, so hold is repaired again after.
# This last route eases the Metal2 reserve, which only speeds detailed
# routing, since the first route leaves a few Metal2 gcell edges beside the
# stack over it.
set_global_routing_layer_adjustment Metal2 $final_metal2_adjustment
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
puts "global route ended: second repair"

# BUFFER CHAINS
# The repair can leave a buffer whose only load is another buffer on a path
# that it could not close, each stage a tenth of a nanosecond of delay. Such
# links on the paths within the setup margin go after the repairs.
if {$remove_buffer_chains} {
  estimate_parasitics -global_routing
  set chain_links {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [[$inst findITerm X] getNet]
      if {[$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} continue
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      if {![string match sg13g2_buf_* [[$load getMaster] getName]] && ![string match sg13g2_inv_* [[$load getMaster] getName]]} continue
      lappend chain_links [$inst getName]
    }
  }
  set chain_links [lsort -unique $chain_links]
  puts "buffer chain links: [llength $chain_links]"
  if {[llength $chain_links]} {
    global_route -start_incremental
    remove_buffers {*}$chain_links
    detailed_placement
    global_route -end_incremental
    puts "global route ended: chain links removed"
  }
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
write_slack $results/global_route_report.txt
report_design_area
report_checks -path_delay max -format full_clock_expanded -scenes slow > $results/global_route_setup.rpt
report_checks -path_delay min -format full_clock_expanded -scenes fast > $results/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/global_route_limits.rpt

write_guides $results/route.guide
write_db $results/global_route.odb
write_def $results/global_route.def

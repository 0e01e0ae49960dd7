source flow/settings.tcl
source flow/queries.tcl
set results $::env(RESULTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_name $results/timing/${mode}_$corner
set_thread_count $threads

# ONE MODE AT ONE CORNER
lassign [dict get $corners $corner] cell_ending macro_ending
read_liberty $platform/lib/sg13g2_stdcell_$cell_ending.lib
foreach master $sram_masters {
  read_liberty $sram_kit/lib/${master}_$macro_ending.lib
}
read_db $results/final.odb
read_spef $results/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/${config}_$mode.sdc
set block [ord::get_db_block]

# LIMITS AND PINS OVER THEM
# from the timing session of the same mode and corner
set figures {}
set stream [open $report_name.txt]
while {[gets $stream line] >= 0} {
  dict set figures {*}[split $line " "]
}
close $stream
set limit(clock) [dict get $figures clock_slew_limit_ns]
set limit(data) [dict get $figures data_slew_limit_ns]

set over {}
set stream [open $report_name.slew.txt]
while {[gets $stream line] >= 0} {
  lassign $line kind name slew
  if {[string first / $name] < 0} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  if {[llength $object] != 1} {
    error "$name of the slew list is not one pin or port"
  }
  set net [get_full_name [get_nets -of_objects $object]]
  dict lappend over $net [list $kind $name $slew]
}
close $stream

# SPARE BUFFERS
# the unused spare buf_4 of each region, its input still on its tie net
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_4" || ![string match $spare_prefix* $name]} continue
  if {![string match *_low [[[$inst findITerm A] getNet] getName]]} continue
  regexp [format {^%s(c[0-9]+_r[0-9]+)_} $spare_prefix] $name - region
  lassign [$inst getLocation] x y
  dict set spares $region [list $name [microns $x] [microns $y]]
}

# regions of the spare grid over the core
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign $spare_grid columns rows
proc region_of {x y} {
  global core_x0 core_y0 core_x1 core_y1 columns rows
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / ($core_x1 - $core_x0) * $columns)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / ($core_y1 - $core_y0) * $rows)))}]
  return c${column}_r$row
}

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    lassign [box_microns [$term getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set inst [$term getInst]
    lassign [$inst getLocation] x y
  }
  return [list [microns $x] [microns $y]]
}

# A spare buffer takes the net's loads off its driver, which then drives the
# wire to the spare alone. Up to 150 um of wire and the buffer's input, about
# 0.03 pF, keep even the weakest drivers here (nand4_1 falling, o21ai_1
# rising) just under the data limit at the slow corner.
set spare_reach 150.0

# NETS
# A driver-limited edge slows about in step with its load, so the slew at the
# net's half-perimeter wire is a lower bound on what any reroute can reach.
# A net whose bound stays over the limit cannot be mended by the router.
set rows_out {}
foreach {net entries} $over {
  set sta_net [get_nets $net]
  set db_net [sta::sta_to_db_net $sta_net]
  set kind [lindex [lsort -index 0 [lmap entry $entries { lindex $entry 0 }]] 0]
  set worst_entry [lindex [lsort -real -decreasing -index 2 $entries] 0]
  lassign $worst_entry - worst_pin worst_slew

  set terms [concat [$db_net getITerms] [$db_net getBTerms]]
  set points [lmap term $terms { term_location $term }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [$db_net getWire]
  set routed [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]

  set driver ""
  set driver_cell port
  set driver_slew ""
  set driver_point [lindex $points 0]
  foreach term $terms point $points {
    if {[string match *dbBTerm* $term]} {
      if {[$term getIoType] eq "INPUT"} {
        set driver [$term getName]
        set driver_point $point
      }
    } elseif {[$term isOutputSignal]} {
      set driver "[[$term getInst] getName]/[[$term getMTerm] getName]"
      set driver_cell [[[$term getInst] getMaster] getName]
      set driver_point $point
    }
  }
  if {$driver eq ""} {
    error "no driver on net $net"
  }
  set driver_object [expr {$driver_cell eq "port" ? [get_ports $driver] : [get_pins $driver]}]
  set driver_slew [get_property $driver_object slew_max]

  set total [get_property $sta_net capacitance]
  set wire_cap [get_property $sta_net wire_capacitance]
  set least $total
  if {$routed > $hpwl && $routed > 0} {
    set least [expr {$total - $wire_cap * (1.0 - $hpwl / $routed)}]
  }
  set reroute_slew [expr {$worst_slew * $least / $total}]

  set slack ""
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }

  lassign $driver_point x y
  set region [region_of $x $y]
  set spare ""
  set spare_distance ""
  if {[dict exists $spares $region]} {
    lassign [dict get $spares $region] spare spare_x spare_y
    set spare_distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  }
  lappend rows_out [dict create net $net kind $kind driver $driver driver_cell $driver_cell \
    loads [expr {[llength $terms] - 1}] pins [lmap entry $entries { lindex $entry 1 }] \
    worst_pin $worst_pin worst_slew $worst_slew driver_slew $driver_slew capacitance $total wire $wire_cap \
    routed $routed hpwl $hpwl reroute_slew $reroute_slew slack $slack region $region \
    spare $spare spare_distance $spare_distance]
}

# VERDICTS
# worst nets first; a reroute where its bound meets the limit, else the
# region's spare buffer while it is free and in reach, else none
set taken {}
set csv [open $report_name.fixes.csv w]
puts $csv "mode,corner,kind,net,driver,driver_cell,loads,pins_over,worst_pin,worst_slew_ns,driver_slew_ns,capacitance_pf,wire_pf,routed_um,hpwl_um,reroute_slew_ns,slack_ns,region,spare,spare_um,verdict,pins"
set counts [dict create reroute 0 spare 0 none 0]
set pin_counts [dict create reroute 0 spare 0 none 0]
set ranked [lsort -real -decreasing -index 0 [lmap row $rows_out { list [dict get $row worst_slew] $row }]]
foreach pair $ranked {
  set row [lindex $pair 1]
  dict with row {
    if {$reroute_slew <= $limit($kind)} {
      set verdict reroute
    } elseif {$spare ne "" && $spare_distance <= $spare_reach && ![dict exists $taken $spare]} {
      set verdict spare
      dict set taken $spare $net
    } else {
      set verdict none
    }
    dict incr counts $verdict
    dict incr pin_counts $verdict [llength $pins]
    puts $csv [join [list $mode $corner $kind $net $driver $driver_cell $loads [llength $pins] $worst_pin \
      [format %.3f $worst_slew] [format %.3f $driver_slew] [format %.4f $capacitance] [format %.4f $wire] \
      [format %.1f $routed] [format %.1f $hpwl] [format %.3f $reroute_slew] \
      [expr {$slack eq "" ? "" : [format %.3f $slack]}] $region \
      [expr {$verdict eq "spare" ? $spare : ""}] [expr {$spare_distance eq "" ? "" : [format %.1f $spare_distance]}] \
      $verdict [join $pins " "]] ,]
  }
}
close $csv

set summary [open $report_name.fixes.rpt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "nets_over [llength $rows_out]"
puts $summary "pins_over [tcl::mathop::+ 0 {*}[dict values $pin_counts]]"
foreach verdict {reroute spare none} {
  puts $summary "nets_$verdict [dict get $counts $verdict]"
  puts $summary "pins_$verdict [dict get $pin_counts $verdict]"
}
puts $summary "spare_buffers_free [dict size $spares]"
close $summary

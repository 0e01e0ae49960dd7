source flow/settings.tcl
source flow/queries.tcl
source flow/libraries.tcl
set results $::env(RESULTS)

read_db $results/pdn.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set block [ord::get_db_block]

# removes a net that nothing reads, with the logic that drives only it
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# REGIONS
proc register_region {name x0 y0 x1 y1 insts} {
  if {![llength $insts]} {
    error "no registers for the region $name"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "$name: [llength $insts] registers in $x0 $y0 $x1 $y1"
}

proc matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# stage 1 sits in the corridor south of the stack's latitude, stage 2 from the
# north edge down to the stack's south halo; both stay under the density limit
# so that the 196 wires of each stage keep their tracks
lassign [corridor_box] corridor_x0 core_y0 corridor_x1 core_y1
set split_y [north_halo_y]
register_region south_stage $corridor_x0 $core_y0 $corridor_x1 $split_y [matching ${core_prefix}u_softbit_passthrough?south_stage*]
register_region north_stage $corridor_x0 $split_y $corridor_x1 $core_y1 [matching ${core_prefix}u_softbit_passthrough?north_stage*]
create_blockage -region [list $corridor_x0 $core_y0 $corridor_x1 $core_y1] -max_density $passthrough_density

# HISTORY WRITE REGISTERS
# The write data and address registers stand at the history channel's mouth,
# east of the stack, in the order of their RAM pins from west to east, and
# hold their places through global placement, so that their nets enter the
# channel straight.
# mean x of the RAM pins on a register's output
proc ram_pin_x {inst} {
  set sum 0.0
  set pins 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] - x
    set sum [expr {$sum + [microns $x]}]
    incr pins
  }
  if {!$pins} {
    error "[$inst getName] drives no RAM pin"
  }
  return [expr {$sum / $pins}]
}

set history_writers {}
foreach inst [concat [matching ${core_prefix}u_history_port.phase_write_data*] [matching ${core_prefix}u_history_port.timing_write_data*] \
  [matching ${core_prefix}u_history_port.history_address*]] {
  lappend history_writers [list $inst [ram_pin_x $inst]]
}
set history_writers [lmap writer [lsort -real -index 1 $history_writers] {lindex $writer 0}]
lassign $history_write_spread width depth
spread_history_writers $history_writers $width $depth

# SOFT-BIT STAGES
# Both stages stand in bit order across the corridor east of a lane along its
# west edge, stage 2 in the rows below the north edge and stage 1 in the rows
# below the stack's halo latitude, and hold their places through global
# placement. Each bit then runs on one straight wire between the stages, and
# the lane keeps tracks along the corridor's west edge for the logic beside
# it. Left to the placer in release 2.0, stage 2 stacked the low bits on the
# corridor's west edge, and its scan, clock and output wires filled the
# tracks there.
proc stage_bit {inst} {
  regexp {\[([0-9]+)\\?\]} [$inst getName] - bit
  return $bit
}

proc stack_stage {insts x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set core_x0 [lindex [core_box] 0]
  set rows {}
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_x0 <= $x0 && $row_x1 >= $x1 && $row_y0 >= $y0 - 0.005 && $row_y1 <= $y1 + 0.005} {
      lappend rows [list $row_y0 [$row getOrient]]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set width [microns [[[lindex $insts 0] getMaster] getWidth]]
  set slots [expr {int(($x1 - $x0) / $width)}]
  set count [llength $insts]
  set depth [expr {($count + $slots - 1) / $slots}]
  if {[llength $rows] < $depth} {
    error "[llength $rows] rows for $depth registers a slot in x $x0 to $x1, y $y0 to $y1"
  }
  set stagger [expr {int(($x1 - $x0 - $slots * $width) / $site)}]
  set insts [lsort -integer -command {apply {{a b} {expr {[stage_bit $a] - [stage_bit $b]}}}} $insts]
  set position 0
  foreach inst $insts {
    set slot [expr {$position / $depth}]
    set level [expr {$position % $depth}]
    lassign [lindex $rows [expr {$level * [llength $rows] / $depth}]] y orient
    set x [expr {$x0 + $slot * $width + ($stagger ? $level % ($stagger + 1) : 0) * $site}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr position
  }
  puts [format "%d stage registers in %d slots of %d, x %.1f to %.1f, y %.1f to %.1f" $count $slots $depth $x0 $x1 $y0 $y1]
}

set stage_x0 [expr {$corridor_x0 + $corridor_lane}]
set north_registers [matching ${core_prefix}u_softbit_passthrough?north_stage*]
set south_registers [matching ${core_prefix}u_softbit_passthrough?south_stage*]
stack_stage $north_registers $stage_x0 $corridor_x1 [expr {$core_y1 - $stage_depth}] $core_y1
stack_stage $south_registers $stage_x0 $corridor_x1 [expr {$split_y - $stage_depth}] $split_y

# STRAP COLUMNS
# Every TopMetal1 strap takes a stacked via from each rail under it, which
# closes the vertical tracks of about 4 um, so the gcells there keep 5 to 7 of
# their 17. Global placement keeps cells out from under the straps, and the
# pins that would need those tracks move beside them. The corridor has a
# density limit of its own, which leaves the soft-bit stages no room for more.
set strap_blockages {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lassign [box_microns $wire] x0 y0 x1 y1
      if {$y1 - $y0 < $x1 - $x0 || ($x1 > $corridor_x0 && $x0 < $corridor_x1)} continue
      lappend strap_blockages [create_blockage -region [list $x0 $core_y0 $x1 $core_y1]]
    }
  }
}
puts "strap columns: [llength $strap_blockages]"

# PORT BUFFERS
# a buffer at each port that switches, placed with the logic; the scan ports
# get theirs once the chains reach them, and scan_en, held here by case
# analysis, was buffered in synthesis
buffer_ports

# The soft-bit port buffers join their port's stage region. Outside it they
# would stand on the corridor's flanks at any latitude, and take their bits
# along the corridor twice more.
foreach {stage bus} {south_stage sb_in north_stage sb_out} {
  set group [$block findGroup $stage]
  foreach port [$block getBTerms] {
    if {![string match "$bus\\\[*" [$port getName]]} continue
    foreach iterm [[$port getNet] getITerms] {
      $group addInst [$iterm getInst]
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# the legalizer takes a density limit over a region as closed, so the limits
# go once the cells are spread, and with them the strap columns; the densities
# are checked after legalization
set density_limits {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { lappend density_limits $blockage }
}
foreach blockage [concat $density_limits $strap_blockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat $history_writers $north_registers $south_registers] {
  $inst setPlacementStatus PLACED
}

# SIDE PORT BUFFERS
# The buffer of each port on the west and east edges moves to its pin's
# latitude at the edge. Placed with the logic, a buffer stood up to a few
# hundred um above or below its pin, and the wires to the pins, packed at
# four tracks, ran along the edge's last gcells and filled them.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set side_buffers 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  lassign [box_microns [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
  if {$x0 > $core_x0 && $x1 < $core_x1} continue
  set iterms [[$port getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set width [microns [[$buffer getMaster] getWidth]]
  set x [expr {$x0 < $core_x0 ? $core_x0 : $core_x1 - $width}]
  set y [expr {$core_y0 + round((($y0 + $y1) / 2 - $row_height / 2 - $core_y0) / $row_height) * $row_height}]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  incr side_buffers
}
puts "side port buffers at their pins: $side_buffers"

# A buffer at a port that the chains reach only now, placed at its pin. An
# output's buffer drives the port alone: buffering the whole net would put the
# last flip-flop's other loads behind it too, and one of them is the buffer of
# a soft-bit output.
proc buffer_port {name buffer_name net_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  lassign [box_microns [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
  set location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $::port_buffer -net [get_nets -of_objects [get_ports $name]] \
      -location $location -buffer_name $buffer_name -net_name $net_name
    return
  }
  set net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $buffer_name]
  set port_net [odb::dbNet_create $block $net_name]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $buffer setPlacementStatus PLACED
}

# true for a flip-flop whose data input comes from a macro, through buffers
# and inverters at most
proc captures_macro {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# SCAN CHAINS
# The scan flip-flops are cut into vertical stripes of equal count, one chain
# a stripe, and each chain runs back and forth through bands of the stripe.
# The reset synchronizer holds no scan flip-flop, so no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend flops [list $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set stripe {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set band [expr {int($y / $scan_band)}]
    lappend stripe [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  set stripe [lsort -real -index 2 $stripe]
  set stripe [lsort -integer -index 1 $stripe]

  # A flip-flop that captures an SRAM output reloads unknown data in every
  # cycle until its RAM is read, so the chain ends on the nearest other one,
  # and scan_out is defined in functional mode after reset.
  for {set position [expr {[llength $stripe] - 1}]} {$position >= 0} {incr position -1} {
    if {![captures_macro [lindex $stripe $position 0]]} break
  }
  if {$position < 0} {
    error "chain $chain holds only SRAM capture flip-flops"
  }
  set stripe [concat [lreplace $stripe $position $position] [list [lindex $stripe $position]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $stripe {
    set inst [lindex $flop 0]
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  # the scan output leaves its tie cell for the chain's last flip-flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dangling $tied
  buffer_port "scan_in\[$chain\]" scan_in_buffer_$chain scan_in_net_$chain
  buffer_port "scan_out\[$chain\]" scan_out_buffer_$chain scan_out_net_$chain
  puts "scan chain $chain: [llength $stripe] flip-flops"
}

# SPARE CELLS
# Spares are added here, after the chains, so that no chain and no synthesis
# count holds them. Every input goes to a tie cell of its own spare, so that an
# ECO that takes one spare leaves the others' nets alone. The gates and ties
# are dont_touch. The flip-flops are not, because the tree builder stops on a
# dont_touch sink, and their clock is clk, so that no register is unclocked.
proc overlaps_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
  }
  return 0
}

set keep_outs [list [corridor_box]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lassign {0 0 0 0} left bottom right top
  if {[$inst getHalo] ne "NULL"} {
    lassign [box_microns [$inst getHalo]] left bottom right top
  }
  lappend keep_outs [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [box_microns [$blockage getBBox]]
}

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set group_height [expr {4 * $row_height}]
set clock_net [[$block findBTerm clk] getNet]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign $spare_grid columns rows
set tile_width [expr {($core_x1 - $core_x0) / $columns}]
set tile_height [expr {($core_y1 - $core_y0) / $rows}]
set step 10.0
set spare_report [open $results/spare_cells.txt w]
puts $spare_report "region x_um y_um free_share cells"
set spare_count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set region "c${column}_r$row"
    set tile_x0 [expr {$core_x0 + $column * $tile_width}]
    set tile_y0 [expr {$core_y0 + $row * $tile_height}]
    set center_x [expr {$tile_x0 + $tile_width / 2}]
    set center_y [expr {$tile_y0 + $tile_height / 2}]

    # the free spot nearest the region's center, for a whole group
    set samples 0
    set free 0
    set best {}
    set best_distance 1e18
    for {set x $tile_x0} {$x + $spare_row_width <= $tile_x0 + $tile_width} {set x [expr {$x + $step}]} {
      for {set y $tile_y0} {$y + $group_height <= $tile_y0 + $tile_height} {set y [expr {$y + $step}]} {
        incr samples
        set box [list $x $y [expr {$x + $spare_row_width}] [expr {$y + $group_height}]]
        if {[overlaps_any $box $keep_outs] || [lindex $box 2] > $core_x1 || [lindex $box 3] > $core_y1} continue
        incr free
        set distance [expr {hypot($x + $spare_row_width / 2 - $center_x, $y + $group_height / 2 - $center_y)}]
        if {$distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    set share [expr {$samples ? double($free) / $samples : 0.0}]
    if {$share < $spare_free_share} {
      puts $spare_report [format "%s - - %.2f 0" $region $share]
      continue
    }

    # the group in rows from that spot, each spare followed by its ties
    lassign $best group_x0 group_y0
    set group_x0 [expr {$core_x0 + round(($group_x0 - $core_x0) / $site_width) * $site_width}]
    set group_y0 [expr {$core_y0 + round(($group_y0 - $core_y0) / $row_height) * $row_height}]
    set x $group_x0
    set y $group_y0
    set cells 0
    foreach {master_name count} $spare_cells {
      set master [[ord::get_db] findMaster $master_name]
      regexp {^sg13g2_(.*)_[0-9]+$} $master_name - kind
      for {set index 0} {$index < $count} {incr index} {
        set name "$spare_prefix${region}_${kind}_$index"
        set spare [odb::dbInst_create $block $master $name]
        set members [list $spare]
        foreach pin [$spare getITerms] {
          if {![$pin isInputSignal]} continue
          set pin_name [[$pin getMTerm] getName]
          if {$pin_name eq "CLK"} {
            $pin connect $clock_net
            continue
          }
          set level [expr {$pin_name eq "RESET_B" ? "high" : "low"}]
          set tie_net [$block findNet ${name}_$level]
          if {$tie_net eq "NULL"} {
            lassign [dict get {high {sg13g2_tiehi L_HI} low {sg13g2_tielo L_LO}} $level] tie_master tie_pin
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${name}_tie$level]
            set tie_net [odb::dbNet_create $block ${name}_$level]
            [$tie findITerm $tie_pin] connect $tie_net
            lappend members $tie
          }
          $pin connect $tie_net
        }
        foreach member $members {
          set width [microns [[$member getMaster] getWidth]]
          if {$x + $width > $group_x0 + $spare_row_width} {
            set x $group_x0
            set y [expr {$y + $row_height}]
          }
          $member setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
          $member setPlacementStatus PLACED
          set x [expr {$x + $width}]
          if {$member ne $spare || ![string match sg13g2_sdf* $master_name]} {
            set_dont_touch [get_cells [$member getName]]
          }
        }
        incr cells
      }
    }
    incr spare_count $cells
    puts $spare_report [format "%s %.2f %.2f %.2f %d" $region $group_x0 $group_y0 $share $cells]
  }
}
close $spare_report
global_connect
puts "spare cells: $spare_count"

# CLOCK GATES
# Each clock gate goes to the centroid of the clock pins it drives, so that its
# tree starts in the middle of its registers. A gate that clocks other gates
# moves after them, to the centroid of their new places.
proc load_centroid {net} {
  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr loads
  }
  if {!$loads} {
    error "[$net getName] drives no clock pin"
  }
  return [list $loads [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
}

proc center_distance {inst x y} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
}

# A gate whose registers stand on both sides of a macro or the corridor has
# its centroid inside them. It goes to the nearest point outside them
# instead, 1 um clear.
set gate_keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lassign [box_microns [$inst getHalo]] left bottom right top
  lappend gate_keep_outs [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}
foreach stage {south_stage north_stage} {
  foreach box [[$block findRegion $stage] getBoundaries] {
    lappend gate_keep_outs [box_microns $box]
  }
}

proc outside_gate_keep_outs {x y} {
  foreach box $::gate_keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]]
    set moves [lsort -real -index 0 [lmap move $moves {
      list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
    }]]
    return [lrange [lindex $moves 0] 1 2]
  }
  return [list $x $y]
}

# the nearest place in a row, on the sites' grid, that no gate placed
# before takes
set gate_sites {}
proc gate_site {x y width} {
  set best {}
  set best_distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    if {$row_x1 - $row_x0 < $width} continue
    set site [microns [[$row getSite] getWidth]]
    set column [expr {round((min(max($x, $row_x0), $row_x1 - $width) - $row_x0) / $site)}]
    set last [expr {int(($row_x1 - $width - $row_x0) / $site + 1e-6)}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set candidate [expr {$column + $step}]
      if {$candidate < 0 || $candidate > $last} continue
      set site_x [expr {$row_x0 + $candidate * $site}]
      set taken 0
      foreach placed $::gate_sites {
        lassign $placed placed_x placed_y placed_x1
        if {abs($placed_y - $row_y0) < 0.005 && $site_x < $placed_x1 && $placed_x < $site_x + $width} { set taken 1 }
      }
      if {$taken} continue
      set distance [expr {abs($site_x - $x) + abs($row_y0 - $y)}]
      if {$distance < $best_distance} {
        set best [list $site_x $row_y0 [$row getOrient]]
        set best_distance $distance
      }
      break
    }
  }
  if {![llength $best]} {
    error "no row site for a clock gate near $x $y"
  }
  return $best
}

set clock_gates {}
set gate_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} continue
  lappend clock_gates $inst
  lassign [load_centroid [[$inst findITerm GCLK] getNet]] loads x y
  dict set gate_before $inst [list $loads [center_distance $inst $x $y]]
}

set waiting $clock_gates
while {[llength $waiting]} {
  set ready {}
  foreach inst $waiting {
    set drives_waiting 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [lsearch -exact $waiting [$iterm getInst]] >= 0} {
        set drives_waiting 1
      }
    }
    if {!$drives_waiting} { lappend ready $inst }
  }
  if {![llength $ready]} {
    error "clock gates that clock each other in a loop"
  }
  foreach inst $ready {
    lassign [load_centroid [[$inst findITerm GCLK] getNet]] - x y
    lassign [outside_gate_keep_outs $x $y] x y
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    lassign [gate_site [expr {$x - $width / 2}] [expr {$y - $height / 2}] $width] x y orient
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend ::gate_sites [list $x $y [expr {$x + $width}]]
  }
  set waiting [lmap inst $waiting {expr {[lsearch -exact $ready $inst] >= 0 ? [continue] : $inst}}]
}
puts "clock gates at their loads' centroids: [llength $clock_gates]"

# REPAIR AND LEGALIZATION
# the gates hold their places while the cells round them are legalized
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# gate to centroid after legalization, in um along x plus y
set gate_report [open $results/clock_gates.txt w]
puts $gate_report "clock_gate loads before_um after_um"
foreach inst $clock_gates {
  lassign [dict get $gate_before $inst] loads before
  lassign [load_centroid [[$inst findITerm GCLK] getNet]] - x y
  puts $gate_report [format "%s %d %.1f %.1f" [$inst getName] $loads $before [center_distance $inst $x $y]]
}
close $gate_report

# CHECKS
# the flow stops on an illegal placement, an open supply or a gap in the constraints
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose > $results/place_check_setup.txt
if {[file size $results/place_check_setup.txt] > 0} {
  error "constraints leave gaps, see $results/place_check_setup.txt"
}

# REPORTS
proc region_density {x0 y0 x1 y1} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] ix0 iy0 ix1 iy1
    set cx [expr {($ix0 + $ix1) / 2}]
    set cy [expr {($iy0 + $iy1) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set area [expr {$area + ($ix1 - $ix0) * ($iy1 - $iy0)}]
    }
  }
  return [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
}
estimate_parasitics -placement
set report [open $results/place_report.txt w]
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
set south_density [region_density $corridor_x0 $core_y0 $corridor_x1 $split_y]
set north_density [region_density $corridor_x0 $split_y $corridor_x1 $core_y1]
puts $report [format "south_stage_density_pct %.1f" $south_density]
puts $report [format "north_stage_density_pct %.1f" $north_density]
close $report
if {max($south_density, $north_density) >= $passthrough_density} {
  error "a pass-through region is at or over $passthrough_density% density"
}
report_design_area
report_checks -path_delay max -format full_clock_expanded > $results/place_setup.rpt

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v

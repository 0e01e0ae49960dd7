source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $results/placed.odb
read_sdc $func_sdc
source $platform/setRC.tcl
foreach command $estimate_commands {
  {*}$command
}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a tree of their own, apart from the
# registers'. Their clock pins leave the net while the tree is built and join
# the register tree after it, each through a buffer of its own.
set clock_net [$block findNet clk]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

# REGION CLOCK BUFFERS
# The tree builder clusters sinks by distance, blind to the macros between
# them. A branch that served registers in a channel of the stack and others
# below its macro, or registers on both sides of the stack, ran round it on
# up to twice the wire it was priced at, and its registers came 0.3 ns late.
# The core is therefore cut into regions: the band below the stack, the
# areas west and east of it, and each half of each channel. Two regions are
# apart where no path that only turns once joins them clear of the stack:
# west and east, the band and a channel, and the two channels. Where a
# clock net's driver and loads span two regions that are apart, the loads
# of every region other than the driver's move to a buffer of their own:
# at the mouth for a half channel, spread over its height, and at the
# stack's nearer lower corner otherwise, which every region reaches. The
# tree builder keeps these buffers, as they are dont_touch, and builds a
# tree below each of them.
clock_regions_setup

set region_buffers {}
set count 0
set region_count {}
set clock_nets [list [$block findNet clk]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $clock_nets {
  # a port drives clk, from the band's latitude on the west edge
  set driver band
  foreach bterm [$net getBTerms] {
    lassign [box_microns [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
    set driver [clock_region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set groups {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] - x y
    set region [clock_region [microns $x] [microns $y]]
    if {[$iterm isOutputSignal]} {
      set driver $region
      continue
    }
    dict lappend groups $region "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set regions [lsort -unique [concat [list $driver] [dict keys $groups]]]
  set apart 0
  foreach a $regions {
    foreach b $regions {
      if {[regions_apart $a $b]} { set apart 1 }
    }
  }
  if {!$apart} continue
  dict for {region pins} $groups {
    if {$region eq $driver} continue
    set sum_x 0.0
    foreach pin $pins {
      lassign [[$block findITerm $pin] getAvgXY] - x
      set sum_x [expr {$sum_x + [microns $x]}]
    }
    dict incr region_count $region
    lassign [region_buffer_place $region [expr {$sum_x / [llength $pins]}] 0 [dict get $region_count $region]] x y
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pins] \
      -location [list $x $y] \
      -buffer_name region_clock_buffer_$count -net_name region_clock_net_$count
    incr count
    puts [format "%s: %d loads in region %s to a buffer at %.1f %.1f" [$net getName] [llength $pins] $region $x $y]
  }
}
foreach inst [$block getInsts] {
  if {[string match region_clock_buffer_* [$inst getName]]} {
    lappend region_buffers [$inst getName]
  }
}
puts "region clock buffers: [llength $region_buffers]"
if {[llength $region_buffers]} {
  detailed_placement
  set_dont_touch [get_cells $region_buffers]
}

# CLOCK TREE
# The tree builder moves clock gates as it moves its own buffers, blind to
# the macros. It took a history capture gate 400 um from the middle of its
# registers into the predictor channel, and its trunk ran 2,000 um round
# the stack. The gates keep the places that placement gave them, at their
# loads' centroids, for which the regions above were worked out.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate} {
    lappend clock_gates $inst
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cluster_size {*}$cts_options
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}
if {[llength $region_buffers]} {
  unset_dont_touch [get_cells $region_buffers]
}

# MACRO CLOCK PINS ON THE TREE
# Leaf buffers of the ungated tree whose input net has room for one more
# load, with the number of registers that each drives: a buffer that drives
# a register, or one that drives clock gates and no buffer. The walk from the
# clock net passes buffers only, never a clock gate or an inverter.
proc leaf_buffers {clock_net} {
  set leaves {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      lappend nets $output
      set registers 0
      set buffers 0
      foreach sink [$output getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[string match sg13g2_sdf* [$master getName]]} {
          incr registers
        } elseif {[string match sg13g2_buf* [$master getName]] || [$master isBlock]} {
          incr buffers
        }
      }
      set ends [expr {$registers || (!$buffers && [llength [$output getITerms]] > 1)}]
      if {$ends && [llength [$net getITerms]] <= $::cluster_size} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $net $x $y $registers]
      }
    }
  }
  return $leaves
}

# The point in front of a macro clock pin, just clear of its macro's halo,
# and the part of the core that the pin faces: its channel with both mouths,
# or the band below the stack.
proc pin_front {iterm} {
  lassign [$iterm getAvgXY] - x y
  set x [microns $x]
  set y [microns $y]
  lassign [box_microns [[$iterm getInst] getBBox]] - y0 - y1
  set step [expr {$::macro_halo + 4}]
  if {abs($y - $y0) < abs($y - $y1)} {
    return [list $x [expr {$y0 - $step}]]
  }
  return [list $x [expr {$y1 + $step}]]
}

# Each macro clock pin gets a buffer of its own, fed from the nearest leaf
# buffer in the part of the core that the pin faces. The nearest leaf by
# distance alone stood below the stack for the predictor pair, and their
# clock wires ran about 1,000 um round it. Where the leaf is within reach,
# the pin's buffer stands beside it on the leaf's input net, so that the pin's
# clock passes as many buffers as the registers' and the leaf's net gains one
# input only. Placed at the pin, that buffer had put up to 250 um of wire on
# the leaf's net and made every register below it 50 ps late. A pin beyond
# reach gets its buffer in front of it instead, driven by a feed buffer that
# stands beside the leaf's own driver, on that driver's input net. The feed
# makes up for the level it starts higher up. One feed serves every such pin
# behind the same driver. A channel can hold no register of the ungated tree
# (release 4.1's contrail_bht placed the predictor's elsewhere), and a pin
# that faces one then takes a leaf there that drives a clock gate.
set leaves [leaf_buffers $clock_net]
set count 0
set feeds {}
foreach iterm $macro_clocks {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] - pin_x pin_y
  lassign [facing_area $iterm] x0 y0 x1 y1
  set best ""
  set best_distance 1e18
  foreach kind {registers gates} {
    foreach leaf $leaves {
      lassign $leaf inst net x y registers
      if {($kind eq "registers") != ($registers > 0)} continue
      lassign [[$inst findITerm A] getAvgXY] - input_x input_y
      set input_x [microns $input_x]
      set input_y [microns $input_y]
      if {$input_x < $x0 || $input_x > $x1 || $input_y < $y0 || $input_y > $y1} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "no leaf buffer with room in front of $pin_name"
  }
  lassign $best leaf_inst parent leaf_x leaf_y
  set distance [microns $best_distance]
  if {$distance <= $macro_clock_reach} {
    set source $parent
    set location [list [microns $leaf_x] [microns $leaf_y]]
  } else {
    set upper [[$parent getFirstOutput] getInst]
    set source [[$upper findITerm A] getNet]
    # the pins already waiting for a feed behind this driver take one load together
    set waiting [expr {[dict exists $feeds [$upper getName]] ? [llength [dict get $feeds [$upper getName]]] : 0}]
    if {![string match sg13g2_buf* [[$upper getMaster] getName]] || [llength [$source getITerms]] - $waiting > $cluster_size} {
      error "no room for a feed to $pin_name above [$leaf_inst getName]"
    }
    set location [pin_front $iterm]
  }
  $iterm connect $source
  set buffer [get_full_name [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -location $location -buffer_name macro_clock_buffer_$count -net_name macro_clock_net_$count]]
  incr count
  if {$distance > $macro_clock_reach} {
    dict lappend feeds [$upper getName] $buffer/A
  }
  set leaves [lmap leaf $leaves {
    if {[llength [[lindex $leaf 1] getITerms]] > $cluster_size} continue
    set leaf
  }]
  puts [format "%s from %s, %s %s, %.0f um away" $pin_name [$source getName] \
    [expr {$distance <= $macro_clock_reach ? "beside" : "fed from above"}] [$leaf_inst getName] $distance]
}

set count 0
dict for {upper pins} $feeds {
  lassign [[$block findInst $upper] getLocation] x y
  set feed [get_full_name [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pins] \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clock_feed_$count -net_name macro_clock_feed_net_$count]]
  incr count
  puts "$feed beside $upper drives [join $pins {, }]"
}

# CONSTRAINTS BEHIND THE TREE
# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $func_sdc

# BRANCH TRIM
# The builder leaves the registers right behind a unit gate whose other loads
# are clock gates 40 to 100 ps early, and the estimate here shows it as the
# extraction does. A buffer whose registers all arrive before the mean, by
# more than the trim on average, takes the cell size that brings them
# nearest the mean, within the slew aim at its input and loads. Late branches
# are left alone: the estimate prices long trunk wires at about half of
# extraction, and a larger cell loads its parent's net. Big branches go first.
proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[string match sg13g2_buf* $master]} {
      lappend pins {*}[branch_registers [[$inst findITerm X] getNet]]
    } elseif {$master eq $::clock_gate} {
      lappend pins {*}[branch_registers [[$inst findITerm GCLK] getNet]]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_slew {inst} {
  set slew [get_property [get_pins [$inst getName]/A] slew_max]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set branches {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $branch_cells [[$inst getMaster] getName]] < 0} continue
  if {[string match macro_clock_buffer* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set pins [branch_registers $output]
  if {[llength $pins]} { lappend branches [list $inst [llength $pins] $pins] }
}
set branches [lsort -integer -decreasing -index 1 $branches]
puts "clock buffers with registers: [llength $branches]"
set all_registers [lmap pin [all_registers -clock clk -clock_pins] {
  if {![string match sg13g2_sdf* [get_property [get_property $pin instance] ref_name]]} continue
  set pin
}]
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_arrival $all_registers]
  set changed 0
  foreach branch $branches {
    lassign $branch inst count pins
    set offsets [lmap pin $pins { expr {[get_property $pin arrival_max_rise] - $mean} }]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / $count}]
    if {-$offset <= $branch_trim} continue
    if {$offset >= 0 || [tcl::mathfunc::max {*}$offsets] > 0} continue
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set best $original
    set best_offset $offset
    foreach cell $branch_cells {
      if {$cell eq $original} continue
      replace_cell $name $cell
      set trial [expr {[mean_arrival $pins] - $mean}]
      if {[worst_slew $inst] <= $branch_slew && abs($trial) < abs($best_offset)} {
        set best $cell
        set best_offset $trial
      }
    }
    replace_cell $name $best
    if {$best ne $original} {
      incr changed
      puts [format "branch %s of %d registers: %s to %s, %+.3f to %+.3f ns" $name $count $original $best $offset $best_offset]
    }
  }
  puts [format "branch trim pass %d: mean %.3f ns, %d buffers resized" $pass $mean $changed]
}

# scan_en is left free here, so that the shift paths get hold repair too;
# sign-off times each mode with its own case analysis
unset_case_analysis [get_ports scan_en]

# REPAIR
widen_macro_hold
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $results/cts_tree.txt
write_slack $results/cts_report.txt
report_design_area
report_checks -path_delay max -format full_clock_expanded -scenes slow > $results/cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -scenes fast > $results/cts_hold.rpt

write_db $results/cts.odb
write_def $results/cts.def

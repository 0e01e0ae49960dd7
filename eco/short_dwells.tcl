source flow/settings.tcl
source flow/queries.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $::env(BASE)/final.odb
set ::clock_tree_built 1
read_sdc constraints/contrail_bht_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# NETLIST QUERIES
# Registers keep their RTL names. The gates between them are found from the
# registers and checked against the function that the change relies on, so
# that the script stops on any other base than release 1.1's final netlist.
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc pin_of {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  return $pin
}

proc expect_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is [[$inst getMaster] getName], expected $master"
  }
}

proc expect_net {inst pin_name net} {
  if {[[pin_of $inst $pin_name] getNet] ne $net} {
    error "[$inst getName]/$pin_name is not on [$net getName]"
  }
}

# A spare is dont_touch until it is wired in, and again after
proc spare {kind} {
  set inst [$::block findInst spare_c3_r2_$kind]
  if {$inst eq "NULL"} {
    error "no spare spare_c3_r2_$kind"
  }
  $inst setDoNotTouch 0
  lappend ::spares_used $inst
  return $inst
}

set s1_valid [driver_of [net_of u_predictor.s1_valid]]
set current_cancel [driver_of [net_of u_predictor.current_cancel]]
set pipeline_cancel [driver_of [net_of u_predictor.pipeline_cancel]]
set divide_active [net_of u_predictor.divide_active]
set pipeline_gate [$block findInst u_predictor.u_pipeline_gate.u_cell]
set record_gate [$block findInst u_record_output.u_record_gate.u_cell]

# estimate_valid: the D of s1_valid
set estimate_valid [[pin_of $s1_valid D] getNet]

# pipeline_busy: s1_valid | ~nor4(s2_valid, s4_valid, writeback_valid, s3_valid)
set pipeline_busy {}
foreach pin [[net_of u_predictor.s1_valid] getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_nand2b_1" && [[$pin getMTerm] getName] eq "A_N"} {
    set busy_or [driver_of [[pin_of $inst B] getNet]]
    expect_master $busy_or sg13g2_nor4_1
    set inputs [lmap pin_name {A B C} {[[pin_of $busy_or $pin_name] getNet] getName}]
    if {[lsort $inputs] ne [lsort {u_predictor.s2_valid u_predictor.s4_valid u_predictor.writeback_valid}]} {
      error "[$busy_or getName] reads $inputs"
    }
    set s3_copy [driver_of [[pin_of $busy_or D] getNet]]
    set s3_inverse [driver_of [[pin_of $s3_copy A] getNet]]
    expect_net $s3_inverse A [net_of u_predictor.s3_valid]
    set pipeline_busy [[pin_of $inst Y] getNet]
  }
}
if {$pipeline_busy eq ""} {
  error "no pipeline_busy gate on u_predictor.s1_valid"
}

# the enable OR of the pipeline gate, shared with the record FIFO's gate
set enable_or [driver_of [[pin_of $pipeline_gate GATE] getNet]]
expect_master $enable_or sg13g2_or2_1
expect_net $enable_or A $estimate_valid
expect_net $record_gate GATE [[pin_of $enable_or X] getNet]
set reset_term [[pin_of $enable_or B] getNet]

# pipeline_cancel's next state reads the estimate in an AND-OR gate and in the
# NOR of the estimate and pipeline_cancel that feeds it
set cancel_gate [driver_of [[pin_of $pipeline_cancel D] getNet]]
expect_master $cancel_gate sg13g2_a22oi_1
expect_net $cancel_gate B1 $estimate_valid
set hold_gate [driver_of [[pin_of $cancel_gate A2] getNet]]
expect_master $hold_gate sg13g2_nor2_1
expect_net $hold_gate A [net_of u_predictor.pipeline_cancel]
expect_net $hold_gate B $estimate_valid

set cancel_next [[pin_of $current_cancel D] getNet]

# ~tracked_start: the buffered NAND of dwell_tracked and dwell_start at A1 of
# the AND-OR gate before current_cancel
set cancel_next_gate [driver_of $cancel_next]
expect_master $cancel_next_gate sg13g2_a21oi_1
set tracked_start_n [[pin_of $cancel_next_gate A1] getNet]
set tracked_buffer [driver_of $tracked_start_n]
expect_master $tracked_buffer sg13g2_buf_1
set tracked_nand [driver_of [[pin_of $tracked_buffer A] getNet]]
expect_master $tracked_nand sg13g2_nand2_1
expect_net $tracked_nand A [net_of u_sample_input.dwell_tracked]
set start_copy [driver_of [[pin_of $tracked_nand B] getNet]]
expect_master $start_copy sg13g2_inv_1
set start_inverse [driver_of [[pin_of $start_copy A] getNet]]
expect_master $start_inverse sg13g2_inv_1
expect_net $start_inverse A [net_of u_sample_input.dwell_start]

# the predictor's reset, as current_cancel takes it
set predictor_reset [[pin_of $current_cancel RESET_B] getNet]

# EDITS
# Each edit moves a pin from its net to a new one, and every net whose pins
# change loses its wire, so that only those nets are routed again.
global_route -start_incremental
set touched {}
set spares_used {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

proc move_pin {pin net} {
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    lappend ::touched $old
  }
  $pin connect $net
  lappend ::touched $net
}

# estimate_taken = estimate_valid & ~divide_active & ~pipeline_busy
set first_mux [spare mux2_0]
set second_mux [spare mux2_1]
set estimate_undivided [new_net eco_estimate_undivided]
set estimate_taken [new_net eco_estimate_taken]
move_pin [pin_of $first_mux A0] $estimate_valid
move_pin [pin_of $first_mux S] $divide_active
move_pin [pin_of $first_mux X] $estimate_undivided
move_pin [pin_of $second_mux A0] $estimate_undivided
move_pin [pin_of $second_mux S] $pipeline_busy
move_pin [pin_of $second_mux X] $estimate_taken
move_pin [pin_of $s1_valid D] $estimate_taken
move_pin [pin_of $cancel_gate B1] $estimate_taken
move_pin [pin_of $hold_gate B] $estimate_taken

# pipeline gate enable = estimate_taken | reset, apart from the record gate's
set enable_nor [spare nor2_0]
set enable_inverter [spare inv_1]
set enable_inverse [new_net eco_pipeline_enable_n]
set pipeline_enable [new_net eco_pipeline_enable]
move_pin [pin_of $enable_nor A] $estimate_taken
move_pin [pin_of $enable_nor B] $reset_term
move_pin [pin_of $enable_nor Y] $enable_inverse
move_pin [pin_of $enable_inverter A] $enable_inverse
move_pin [pin_of $enable_inverter Y] $pipeline_enable
move_pin [pin_of $pipeline_gate GATE] $pipeline_enable

# current_cancel's next state: next | current_cancel & divide_active | stale,
# with stale = tracked_start & read_in_flight
set cancel_andor [spare a21oi_0]
set cancel_next_n [new_net eco_cancel_next_n]
move_pin [pin_of $cancel_andor A1] [net_of u_predictor.current_cancel]
move_pin [pin_of $cancel_andor A2] $divide_active
move_pin [pin_of $cancel_andor B1] $cancel_next
move_pin [pin_of $cancel_andor Y] $cancel_next_n

# read_stage3 = read_stage2 a cycle later, on the spare's free clock leaf and
# the predictor's reset; its own tie-high is then free for the OR below
set read_stage3 [spare sdfrbpq_0]
set spare_high [[pin_of $read_stage3 RESET_B] getNet]
set read_late [new_net eco_read_stage3]
move_pin [pin_of $read_stage3 D] [net_of u_predictor.read_stage2]
move_pin [pin_of $read_stage3 RESET_B] $predictor_reset
move_pin [pin_of $read_stage3 Q] $read_late

set early_nor [spare nor2_1]
set late_nor [spare o21ai_0]
set stale_gate [spare a21oi_1]
set stale_inverter [spare inv_0]
set cancel_nand [spare nand2_0]
set read_early_n [new_net eco_read_early_n]
set read_late_n [new_net eco_read_late_n]
set stale_start [new_net eco_stale_start]
set stale_start_n [new_net eco_stale_start_n]
set cancel_next_new [new_net eco_cancel_next]
move_pin [pin_of $early_nor A] [net_of u_predictor.preset_pending]
move_pin [pin_of $early_nor B] [net_of u_predictor.read_stage1]
move_pin [pin_of $early_nor Y] $read_early_n
move_pin [pin_of $late_nor A1] [net_of u_predictor.read_stage2]
move_pin [pin_of $late_nor A2] $read_late
move_pin [pin_of $late_nor B1] $spare_high
move_pin [pin_of $late_nor Y] $read_late_n
move_pin [pin_of $stale_gate A1] $read_early_n
move_pin [pin_of $stale_gate A2] $read_late_n
move_pin [pin_of $stale_gate B1] $tracked_start_n
move_pin [pin_of $stale_gate Y] $stale_start
move_pin [pin_of $stale_inverter A] $stale_start
move_pin [pin_of $stale_inverter Y] $stale_start_n
move_pin [pin_of $cancel_nand A] $cancel_next_n
move_pin [pin_of $cancel_nand B] $stale_start_n
move_pin [pin_of $cancel_nand Y] $cancel_next_new
move_pin [pin_of $current_cancel D] $cancel_next_new

foreach inst $spares_used {
  $inst setDoNotTouch 1
}

# ROUTE
# The touched nets go first and keep to their guides, so that the router moves
# as few other wires as it can. Their wiring alone is taken from this session.
set touched [lsort -unique $touched]
set report [open $results/eco_nets.txt w]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "[$net getName] [llength [$net getITerms]]"
}
close $report
puts "nets touched: [llength $touched]"
global_route -end_incremental
set route_options $eco_route_options
if {$eco_first_nets_option ne ""} {
  lappend route_options $eco_first_nets_option [lmap net $touched {$net getName}]
}
detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1 {*}$route_options
write_db $results/eco_routed.odb
write_def $results/eco_routed.def


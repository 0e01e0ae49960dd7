# CONFIGURATION
# release 3.1's block unless CONFIG names another; a derivative's own
# settings file, sourced at the end, changes what differs
set config contrail_bht
if {[info exists ::env(CONFIG)]} {
  set config $::env(CONFIG)
}
set top_module contrail_bht
set core_prefix {} ;# hierarchy above the units in the netlist's names
set func_sdc constraints/contrail_bht_func.sdc

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set two_port_master RM_IHPSG13_2P_256x32_c2_bm_bist
set one_port_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_masters [list $two_port_master $one_port_master]
set threads 4

# FLOORPLAN
# The core follows from the synthesized netlist: 60% utilization (every
# instance, macros included, over the core) at a width of 1.5 times the height,
# snapped to rows and sites.
set utilization 0.60
set aspect 1.5 ;# core width over height
set core_margin {3.78 3.78 4.8 4.8} ;# bottom top left right, one row and ten sites
set die_area_limit 2300000 ;# um2, the specification's
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
# the four single-port macros in one stack (flow/arrangement_stack.tcl)
set macro_arrangement stack
set macro_script macros
set macro_halo 20
set corridor_halo 10
set south_gap 40
set history_channel 80
set stack_gap 20 ;# between the backs of the history and predictor pairs
set predictor_channel 120
set corridor_width 120
set corridor_min_width 80
set channel_density 40

# PINS
set side_pin_layer Metal3
set bus_pin_layer Metal4
set side_pin_pitch 1.68 ;# four Metal3 tracks
set east_pin_pitch 3.36 ;# eight Metal3 tracks

# POWER
set rail_width 0.44
set strap_width 1.0
set strap_pitch 100.0
set supply_strap_width 4.0
set supply_strap_pitch 100.0
set rail_stack_columns 2 ;# cuts across a rail's stacked via to TopMetal1
set macro_strap_width 2.2

# PLACEMENT
set signal_layers Metal1-Metal5
set place_density 0.70
set passthrough_density 40
set corridor_lane 16.0 ;# um along the corridor's west edge kept free of the soft-bit stages
set stage_depth 190.0 ;# um of rows that each soft-bit stage stands in
set scan_chains 8
set scan_band 20.0 ;# um of a chain's stripe run in one direction
set port_buffer sg13g2_buf_2
set clock_gate sg13g2_slgcp_1
set history_write_spread {150 150} ;# um east of the stack's halo, and high about the history channel's middle

# SPARE CELLS
# each region of a grid over the core takes one group of spares, if enough of
# it lies clear of the macros, their halos and the corridor
set spare_cells {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_mux2_1 2 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 2}
set spare_grid {6 4} ;# columns and rows
set spare_free_share 0.30 ;# of a region, clear of keep-outs; the south-east one is 31% free
set spare_row_width 40.0 ;# um of a group's row before the next one
set spare_prefix spare_

# CORNERS
# Liberty name endings of the cells and of the macros at each corner
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# MACRO INPUT SLEWS
# the SRAM inputs' Liberty limit (0.5952 ns slow, 0.38 ns fast) in the cells'
# 20% to 80% terms (scripts/slew_limits.tcl)
set macro_input_slew {slow 0.446 fast 0.285}

# POWER FIGURE
# the corner and mode of the sign-off command's power figure
set power_corner typ_1p20V_25C
set power_mode func

# CLOCK TREE AND REPAIR
set layout_threads 4
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set cluster_size 8 ;# the cells' fanout limit
set macro_clock_buffer sg13g2_buf_8 ;# drives up to 250 um to an SRAM clock pin
set macro_clock_reach 200 ;# um from a leaf to an SRAM clock pin, beyond which its buffer stands at the pin
set max_skew 0.10
set branch_trim 0.04 ;# ns of an early branch's mean arrival before the registers' mean
set branch_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set branch_slew 0.20 ;# ns, aim at a resized buffer's input and loads
# Each round works on a fresh extraction, and its moves reroute the nets
# that they touch. With the clock gates held, two rounds stopped at
# 0.165 ns, four at 0.133 and six at 0.112, from 0.251 ns.
set balance_rounds 6
set balance_moves 80 ;# resizes a round
set balance_candidates 40 ;# buffers tried for each resize
set balance_window 0.08 ;# ns about the registers' mean arrival
set balance_slew 0.20 ;# ns, on the routed wires without fill
set balance_delays 20 ;# buffers inserted a round
set balance_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_capacitance_scale 1.12 ;# the slow corner's, as in the timing
set balance_repeater sg13g2_buf_8 ;# halfway along a tree wire that no driver size brings within the slew aim
# The routed repair aims at 0.2 ns of setup on the routed wires, 0.08 ns for
# the fill to come and the rest for the spread between extractions.
set routed_setup_margin 0.35
set routed_capacitance_scale {slow 1.12 fast 0.88}
# Extraction came out up to 0.44 ns under the global route's setup estimate
# once the spares and the moved clock gates shifted the placement, and about
# 0.2 ns under it on the NCO and pilot paths in the smaller outline, so
# repair keeps 0.35 ns in hand (0.15 in release 2.0, 0.05 before that).
set setup_margin 0.35
set remove_buffer_chains 0 ;# the derivative's settings take them off
set hold_uncertainty 0.05 ;# the constraints' own
set hold_margin 0.05
set macro_hold_margin 0.10

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set final_metal2_adjustment 0.5 ;# for the last incremental route
# Our extraction at the slow corner put slews up to a quarter above the
# global route's estimate (0.671 ns where repair aimed at 0.544 ns), so
# repair keeps 25% of each limit in hand.
set slew_margin 25 ;# percent
set antenna_diode sg13g2_antennanp
set antenna_margin 10 ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# FILL
# Metal fill follows the platform's rules, but Metal1 to Metal5 take the kit's
# spacing (MFil.b, MFil.c) and shapes down to 1 um, because the platform's
# 1.0 um to wires and 1.2 um between shapes leave Metal2 and Metal3 near 30%.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} ;# TopMetal2 is the chip's
set metal_fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set metal_fill_space 0.42 ;# to wires and to other fill
set metal_fill_sizes {5.0 2.0 2.0 1.0 1.0 1.0} ;# long and short side, largest first
set gap_fill_layers {Metal2 Metal3}
set gap_fill_width 1.0 ;# the kit's least fill width
set gap_fill_pitch 5.0 ;# um, the grid that cuts the gap fill into pieces under the kit's 5 um most
set clock_fill_space 0.45 ;# beside a clock wire, on its own layer
set front_end_fill_margin 1.1 ;# from the die edge
set activ_fill_tile {4.6 4.6}
set activ_fill_space 1.0
set gatpoly_fill_tile {5.0 1.4}
set gatpoly_fill_space 1.0

# DERIVATIVE
if {$config ne "contrail_bht"} {
  source flow/${config}_settings.tcl
}

# ROUTER OPTIONS
# options that only the installed router takes, from the make include's hook
set cts_options {}
set estimate_commands {}
set eco_route_options {}
set eco_first_nets_option {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

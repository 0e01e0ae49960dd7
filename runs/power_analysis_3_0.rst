Workload power of release 3.0
=============================

Release 3.0 of Contrail-BHT, the flat ``contrail_bht`` block with its six
SRAM macros and one clock at 6.667 ns, signs off at 27.74 mW of workload
power by the sign-off command, against the specification's budget of
27.9 mW. Release 3.1 must bring the same figure to 25.1 mW or less, mainly
with finer clock gates, so 2.64 mW has to go. Every figure below comes from
release 3.0's run 33, the tree of commit adc7723 rebuilt from a clean clone,
unless it names another run. Powers are in mW and by the sign-off command,
at the typical corner with the workload's activity, unless a table says
otherwise.

Power by group
--------------

``make power-breakdown`` splits the sign-off command's power of each
instance into groups by cell and by the clock network of the final netlist.
Clock tree buffers are the buffers that the clock reaches from ``clk``
through buffers and clock gates, and their switching power holds the power
of their wires. Repair and port buffers are told by name, as ``rebuffer*``,
``fanout*``, ``load_slew*`` and ``max_cap*``, ``hold*``, and ``input*``,
``output*``, ``scan_in_buffer_*`` and ``scan_out_buffer_*``. The groups add
up to the table's total, which equals the report's 27.742 mW.

.. list-table:: Release 3.0's run 33, by the sign-off command
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - registers
     - 5,620
     - 13.928
     - 0.970
     - 0.004
     - 14.902
     - 53.7%
   * - clock gates
     - 88
     - 0.136
     - 0.017
     - 0.000
     - 0.153
     - 0.6%
   * - clock tree buffers and their wires
     - 1,118
     - 2.265
     - 3.215
     - 0.001
     - 5.480
     - 19.8%
   * - combinational logic, repair apart
     - 30,756
     - 0.843
     - 1.306
     - 0.004
     - 2.153
     - 7.8%
   * - repair and port buffers
     - 8,472
     - 0.647
     - 2.599
     - 0.001
     - 3.247
     - 11.7%
   * - of them rebuffers
     - 6,220
     - 0.229
     - 1.692
     - 0.001
     - 1.921
     - 6.9%
   * - of them design rule buffers
     - 565
     - 0.015
     - 0.061
     - 0.000
     - 0.076
     - 0.3%
   * - of them hold buffers
     - 1,138
     - 0.190
     - 0.155
     - 0.000
     - 0.345
     - 1.2%
   * - of them port buffers
     - 549
     - 0.213
     - 0.692
     - 0.000
     - 0.904
     - 3.3%
   * - macros
     - 6
     - 1.804
     - 0.002
     - 0.001
     - 1.807
     - 6.5%
   * - total
     - 46,060
     - 19.623
     - 8.109
     - 0.011
     - 27.742
     - 100%

The registers include the 36 spare flip-flops. Registers and the clock tree
take 73.5% of the figure, and almost all of it is internal power at the
clock pins and in the tree's buffers. The 1,352 registers on the free clock
take 10.64 mW and the 4,268 behind gates 4.26 mW.

Against our power with fill
---------------------------

Our power step with fill (``make power-fill``) reports four groups and its
20 largest instances, so only the groups compare. The sign-off command's own
clock, sequential, combinational and macro figures in its report equal our
split of its table (clock tree buffers with the gates, registers, logic with
the repair buffers, macros) to 0.001 mW, and we take our power step's groups
to hold the same cells, which we did not check instance by instance.

.. list-table:: Release 3.0's run 33, sign-off and our power with fill
   :header-rows: 1

   * - group
     - sign-off internal / switching
     - sign-off total
     - own with fill internal / switching
     - own total
     - own less sign-off
   * - registers
     - 13.928 / 0.970
     - 14.902
     - 9.014 / 1.038
     - 10.056
     - -4.847
   * - clock tree buffers and gates
     - 2.401 / 3.232
     - 5.634
     - 2.388 / 3.411
     - 5.800
     - +0.166
   * - logic, repair and port buffers
     - 1.490 / 3.905
     - 5.400
     - 1.465 / 4.123
     - 5.593
     - +0.194
   * - macros
     - 1.804 / 0.002
     - 1.807
     - 1.804 / 0.003
     - 1.808
     - +0.001
   * - total
     - 19.623 / 8.109
     - 27.742
     - 14.671 / 8.575
     - 23.257
     - -4.486

The registers' internal power makes the whole difference, as in release 1.1.
The sign-off command adds each flip-flop's unconditioned clock pin power on
top of its state groups (record *Power with fill against sign-off*, Cause).
Our switching power is higher by the fill. For release 3.1 this means that a
register taken off the clock saves about 1.5 times as much in the sign-off
figure as in ours (13.93 against 9.01 mW of register internal power), and
the budget is judged on the sign-off figure.

Power by unit
-------------

A unit is the first part of an instance name that begins with ``u_``. The
gated buffers are the tree buffers behind the unit's own gates. The flat
logic, the repair and port buffers, the free tree and the spares carry no
unit name and stand in the top level.

.. list-table:: Release 3.0's run 33, by the sign-off command
   :header-rows: 1

   * - unit
     - registers
     - on the free clock
     - registers mW
     - uW a register
     - gates mW
     - gated buffers mW
     - other cells mW
     - total mW
   * - u_softbit_passthrough
     - 392
     - 392
     - 4.380
     - 11.2
     - 0
     - 0
     - 0
     - 4.380
   * - u_pilot_tracker
     - 395
     - 0
     - 1.863
     - 4.7
     - 0.016
     - 0.805
     - 0
     - 2.684
   * - u_differential_combiner
     - 442
     - 442
     - 2.472
     - 5.6
     - 0
     - 0
     - 0
     - 2.472
   * - u_correlator_array
     - 1,382
     - 0
     - 1.835
     - 1.3
     - 0.066
     - 0.476
     - 0
     - 2.378
   * - u_derotator
     - 314
     - 257
     - 2.250
     - 7.2
     - 0.010
     - 0.100
     - 0
     - 2.359
   * - u_history_port
     - 362
     - 138
     - 0.889
     - 2.5
     - 0.013
     - 0.000
     - 0
     - 0.902
   * - u_segment_ram, u_difference_ram (macros and ties)
     - 0
     - 0
     - 0
     - -
     - 0
     - 0
     - 1.535
     - 1.535
   * - u_state_ram, u_gain_ram, u_history_phase_ram, u_history_timing_ram
     - 0
     - 0
     - 0
     - -
     - 0
     - 0
     - 0.272
     - 0.272
   * - u_sample_input
     - 170
     - 22
     - 0.331
     - 1.9
     - 0.009
     - 0.059
     - 0
     - 0.398
   * - u_config_parser
     - 198
     - 17
     - 0.211
     - 1.1
     - 0.016
     - 0.001
     - 0
     - 0.228
   * - u_sosf_reference
     - 46
     - 22
     - 0.192
     - 4.2
     - 0.003
     - 0.005
     - 0
     - 0.200
   * - u_angle_estimator
     - 169
     - 21
     - 0.136
     - 0.8
     - 0.011
     - 0.001
     - 0
     - 0.148
   * - u_predictor
     - 839
     - 1
     - 0.044
     - 0.1
     - 0.003
     - 0.008
     - 0
     - 0.055
   * - u_peak_search, u_record_output, u_register_bank, u_reset_synchronizer
     - 875
     - 4
     - 0.070
     - 0.1
     - 0.006
     - 0.001
     - 0
     - 0.080
   * - top level
     - 36
     - 36
     - 0.229
     - 6.3
     - 0
     - 0
     - 9.423
     - 9.652

The soft-bit pass-through, the pilot tracker, the differential combiner, the
correlator array and the derotator take 14.27 mW together. A register on the
free clock whose data hold costs 6.3 to 6.4 uW by the sign-off command (the
spares and the history port's capture registers), nearly all of it at the
clock pin. Registers that take new data every cycle cost about 9 to 12 uW. The
predictor's 839 registers behind gates that are almost always closed cost
0.05 uW each.

Registers that take every clock edge
------------------------------------

Of the 1,352 registers on the free clock, the table groups the register
names by where they sit. Toggles an edge is the mean Q toggle rate over the
clock's 1.4997e8 rising edges a second, so 0.5 is a bit that takes random
new data on every edge. The leaf share is an estimate. It splits the power
of the tree buffer that drives each register's clock pin evenly over that
buffer's clock loads. Rows are rounded, so they add up to 10.63 mW against
the exact 10.64 mW.

.. list-table:: Release 3.0's run 33, registers on the free clock
   :header-rows: 1

   * - registers
     - bits
     - mW
     - leaf share mW
     - toggles an edge
     - why they take every edge
   * - soft-bit pass-through, both stages
     - 392
     - 4.38
     - 0.54
     - 0.500
     - By design. The bus crosses the die in exactly two cycles with no valid
       or reset, and the bench drives new soft bits every cycle.
   * - differential combiner pipeline
     - 442
     - 2.47
     - 0.58
     - 0.001 to 0.044
     - No gate. Every stage loads on every edge, but new data come only with
       the correlator's dumps.
   * - derotator's complex multiplier and middle data
     - 140
     - 1.33
     - 0.24
     - 0.41
     - By design, a new sample every valid cycle (98% of cycles).
   * - history port capture registers
     - 128
     - 0.82
     - 0.22
     - 0.000
     - No gate. They take the RAM outputs on every cycle, so that nothing
       stands between the macro pins and the registers. The workload reads
       no history.
   * - NCO phase and frequency accumulators
     - 84
     - 0.51
     - 0.13
     - 0.148 and 0.047
     - By design, ungated to keep the pilot correction loop short
       (specification, Clock gating).
   * - spare flip-flops
     - 36
     - 0.23
     - 0.07
     - 0.000
     - The flow clocks the spares from ``clk``, so that no register is
       unclocked.
   * - sample input data
     - 20
     - 0.20
     - 0.04
     - 0.40
     - By design, a new sample every valid cycle.
   * - SOSF reference stages
     - 22
     - 0.17
     - 0.06
     - 0.22
     - Groups under 8 bits keep a hold multiplexer (specification, Clock
       gating).
   * - sine and cosine table outputs
     - 24
     - 0.12
     - 0.03
     - 0.004
     - They load every cycle, and the table address moves slowly at the
       workload's frequency offsets.
   * - the rest, control bits and small groups
     - 64
     - 0.40
     - 0.12
     - about 0.001
     - The same.
   * - all
     - 1,352
     - 10.64
     - 2.03
     -
     -

Reading the RTL, the differential combiner has no clock gate at all. Its
six stages (dump, read capture, products, rounded product, difference
update, final outputs) are plain ``always_ff @(posedge clk)`` blocks whose
data registers load unconditionally. Their data change only around the
correlator's dumps. Each stage's valid bit is high in 9.6% of cycles, in
bursts of about 32 cycles, and the data bits toggle on at most 4.4% of
edges. The
history port captures ``phase_read_data`` and ``timing_read_data`` on every
cycle, as its comment says, because the macro outputs hold between reads.
The workload never reads the history, so these 128 registers hold
throughout. The specification counts the CORDIC stage registers, the update
pipeline and the RAM capture registers as every-cycle datapath without a
gate of their own, so gating them changes the specification's list.

Clock gates
-----------

Open is the GATE pin's duty in the workload. A gate behind another gate
passes only the edges that its parent passes, so the share of clock edges
(half the GCLK pin's toggle rate over the clock's edges) says how often its
registers are clocked. A register counts as holding if its Q toggles on
fewer than a quarter of the edges that it gets, which a bit of random data
does when it takes new data on fewer than half its edges. Gates of one
generate loop, and the small gates of a unit that are almost always
closed, share a row with their sums.

.. list-table:: Release 3.0's run 33, every clock gate
   :header-rows: 1

   * - gate
     - clocked by
     - open
     - share of edges
     - registers
     - holding
     - registers mW
     - holding mW
     - buffers mW
   * - u_pilot_tracker.u_clock_gate
     - clk
     - 0.967
     - 96.7%
     - 331
     - 331
     - 1.757
     - 1.757
     - 0.799
   * - u_pilot_tracker.u_countdown_gate
     - pilot tracker
     - 0.242
     - 24.2%
     - 13
     - 11
     - 0.022
     - 0.016
     - 0.004
   * - u_pilot_tracker.u_sum_gate
     - pilot tracker
     - 0.009
     - 0.95%
     - 36
     - 14
     - 0.085
     - 0.023
     - 0.001
   * - u_pilot_tracker.u_first_gate
     - pilot tracker
     - 0.001
     - 0.08%
     - 15
     - 6
     - 0.000
     - 0.000
     - 0.000
   * - u_derotator.u_output_gate
     - clk
     - 0.980
     - 98.0%
     - 25
     - 6
     - 0.231
     - 0.044
     - 0.100
   * - u_sample_input.u_count_gate
     - clk
     - 0.980
     - 98.0%
     - 17
     - 15
     - 0.110
     - 0.085
     - 0.058
   * - u_correlator_array.u_clock_gate
     - clk
     - 0.173
     - 17.3%
     - 170
     - 48
     - 0.491
     - 0.064
     - 0.116
   * - u_correlator_array.g_broadcast[0..3].u_tap_gate, 4 gates
     - correlator array
     - 0.997
     - 17.3%
     - 124
     - 62
     - 0.241
     - 0.086
     - 0.074
   * - u_correlator_array.g_offset[0..31].u_accumulator_gate, 32 gates
     - correlator array
     - 0.082
     - 8.2%
     - 1,088
     - 404
     - 1.103
     - 0.276
     - 0.286
   * - u_sosf_reference.u_symbol_gate
     - clk
     - 0.082
     - 8.2%
     - 24
     - 11
     - 0.019
     - 0.007
     - 0.005
   * - u_config_parser.u_slot1_gate
     - clk
     - 0.000
     - 0.05%
     - 33
     - 33
     - 0.101
     - 0.101
     - 0.000
   * - u_config_parser, the other 6 gates
     - clk
     - 0.001 to 0.003
     - 0.08 to 0.30%
     - 148
     - 111
     - 0.004
     - 0.004
     - 0.000
   * - u_angle_estimator, 5 gates
     - clk
     - 0.001 to 0.005
     - 0.08 to 0.53%
     - 148
     - 59
     - 0.006
     - 0.001
     - 0.001
   * - u_peak_search.u_peak_gate
     - clk
     - 0.002
     - 0.18%
     - 91
     - 43
     - 0.018
     - 0.006
     - 0.000
   * - u_derotator.u_nco.u_rate_gate
     - clk
     - 0.001
     - 0.08%
     - 32
     - 12
     - 0.002
     - 0.001
     - 0.000
   * - u_sample_input.u_dwell_gate
     - clk
     - 0.001
     - 0.08%
     - 131
     - 76
     - 0.006
     - 0.006
     - 0.000
   * - u_history_port, 6 gates
     - clk
     - 0.000 to 0.001
     - 0.05 to 0.11%
     - 224
     - 184
     - 0.005
     - 0.004
     - 0.000
   * - u_predictor.u_clock_gate
     - clk
     - 0.006
     - 0.62%
     - 357
     - 357
     - 0.020
     - 0.020
     - 0.006
   * - u_predictor, 10 gates behind it
     - predictor
     - 0.001 (rate gate 1.000)
     - 0.08 to 0.59%
     - 481
     - 353
     - 0.019
     - 0.014
     - 0.001
   * - u_record_output.u_clock_gate
     - clk
     - 0.001
     - 0.14%
     - 9
     - 7
     - 0.003
     - 0.003
     - 0.000
   * - u_record_output, 5 gates behind it
     - record output
     - 0.000 to 0.001
     - 0.05 to 0.08%
     - 647
     - 586
     - 0.014
     - 0.014
     - 0.000
   * - u_register_bank, 6 gates
     - clk and register bank
     - 0.000 to 0.001
     - 0.05 to 0.12%
     - 124
     - 124
     - 0.004
     - 0.004
     - 0.000

Only three gates pass most edges, the pilot tracker's unit gate, the
derotator's output gate and the sample input's count gate. The output gate
is right to be open, since its 24 data bits take a new sample on every valid
cycle. The count gate clocks ``sample_index``, a counter that steps on every
valid sample, whose high bits the estimate counts as holding although the
register loads on every edge. The correlator's registers behind its unit
gate are clocked in 17.3% of cycles and its accumulators in 8.2%, and about
a third of them hold in those cycles (dump select, the tap first and last
bits, the low bits of the accumulators). Its holding registers take 0.43 mW
over all its 37 gates, so a finer gate there would save little. The config
parser's ``slot1`` takes 0.10 mW behind a gate that is almost always closed,
because its D pins follow ``cfg_tdata``, which the bench drives with random
data in every cycle. No gate stops that.

The pilot tracker's unit gate
-----------------------------

The unit gate's enable is ``~rst_n | armed | arm | (|event_product) |
(|event_sum) | (|event_derotated) | field_valid`` and the stage valid bits.
In the workload ``armed`` is high 66.0% of the time, and the gate is open
96.7% of it. The other 30.7 points come from ``event_product[1]``, which is
``symbol == 6'd0``. The symbol count rests at zero whenever the tracker is
idle, so that bit is high 95.0% of the time and, through
``event_sum[1]`` and ``event_derotated[1]``, keeps the gate open while the
tracker waits for its next arm.

Behind the gate, 300 of the 331 registers hold the data of the phase error
pipeline, in the turn, early, middle and late stages, the error and the
correction, with their angles and signs. They load on every edge of the
gated clock but hold in almost all of them (0.000 to 0.004 toggles an edge),
because their inputs change only once a field sum is complete. Each stage's
valid bit is high in 0.08% of cycles, so the pipeline works in about 0.5% of
cycles, once per pilot field. These 300 registers take 1.576 mW and their
leaf share 0.436 mW, and the gate's whole subtree 0.799 mW. The remaining 31
registers (``armed``, ``waiting_first``, the symbol count, the event bits,
the valid bits and tags) do need the armed clock.

Where finer gates could save
----------------------------

The estimates below assume that a register's and its leaf share's power
scale with the edges that reach it, which holds for registers whose data
pins are quiet, as in these three cases. Each is an upper estimate by the
sign-off command's reading. The new gate cells, their enable logic and the
buffers of the new branches take some of it back, and our own figure would
show about two thirds of it. Nothing here was built or run.

.. list-table:: Estimates on release 3.0's run 33, by the sign-off command
   :header-rows: 1

   * - change
     - registers
     - registers mW now
     - leaf share mW now
     - open after
     - saving, up to (mW)
   * - a gate for the pilot tracker's phase error pipeline, opened by the
       stage valid bits
     - 300
     - 1.58
     - 0.44
     - about 0.5% of cycles
     - 2.0
   * - instead of it, the pilot tracker's unit gate without the idle
       ``symbol == 0`` term
     - 331, and the subtree
     - 1.76
     - 0.80 (subtree)
     - 66% instead of 96.7%
     - 0.8
   * - a gate for the differential combiner, on its dump valid chain
     - 442
     - 2.47
     - 0.58
     - about 11% of cycles
     - 2.7
   * - a gate for the history port's capture registers, opened by the read
       pipeline
     - 128
     - 0.82
     - 0.22
     - under 0.1% of cycles
     - 1.0
   * - the first, third and fourth together
     - 870
     - 4.87
     - 1.24
     -
     - 5.7

The 2.64 mW needed is within the sum, with room for what the new gates take
back. Only the combiner's gate reaches it alone, and only at its upper
estimate, so release 3.1 will need at least two of them. The pass-through
stages (4.38 mW), the derotator's data path, the sample registers and the
NCO accumulators load every cycle by design, and the spare flip-flops
(0.23 mW) are the flow's.

Clock tree
----------

Root and trunk buffers drive no register clock pin. Leaf buffers drive
one or more. Region buffers (``region_clock_buffer_*``), macro clock
buffers (``macro_clock_buffer_*``) and balance buffers (``balance_*``) go by
the stage that placed them.

.. list-table:: Release 3.0's run 33, clock tree buffers by the sign-off command
   :header-rows: 1

   * - part
     - side
     - buffers
     - internal
     - switching
     - total
   * - root and trunk
     - free tree
     - 65
     - 0.729
     - 0.800
     - 1.530
   * - leaves
     - free tree
     - 174
     - 0.642
     - 1.391
     - 2.033
   * - region buffers
     - free tree
     - 6
     - 0.098
     - 0.064
     - 0.163
   * - macro clock buffers
     - free tree
     - 8
     - 0.088
     - 0.060
     - 0.148
   * - balance buffers
     - free tree
     - 22
     - 0.092
     - 0.058
     - 0.150
   * - trunk
     - behind gates
     - 169
     - 0.211
     - 0.282
     - 0.493
   * - leaves
     - behind gates
     - 624
     - 0.364
     - 0.536
     - 0.900
   * - region buffers
     - behind gates
     - 10
     - 0.000
     - 0.000
     - 0.000
   * - balance buffers
     - behind gates
     - 40
     - 0.041
     - 0.022
     - 0.063
   * - all
     -
     - 1,118
     - 2.265
     - 3.215
     - 5.480

The free tree takes 4.02 mW and the branches behind gates 1.46 mW, of which
the pilot tracker's unit gate takes 0.80 mW. Every SRAM clock pin has a
macro clock buffer of its own, the tenth buffer down from ``clk``. The state
and gain RAMs' buffers take their clock beside the nearest leaf, below the
stack, and their wires run round it (Contrail-BHT, What is open). Those two
wires cost 0.025 and 0.022 mW of switching power against 0.002 to 0.003 mW
for the others, so shorter clock wires for them would save about 0.04 mW.

.. list-table:: Release 3.0's run 33, the nets to the SRAM clock pins
   :header-rows: 1

   * - pin
     - driver fed by
     - macro clock buffer mW
     - of it switching, wire and pin
   * - u_state_ram.u_macro/A_CLK
     - clkbuf_4_3__f_clk
     - 0.036
     - 0.025
   * - u_gain_ram.u_macro/A_CLK
     - clkbuf_4_3__f_clk
     - 0.033
     - 0.022
   * - u_history_phase_ram.u_macro/A_CLK
     - region_clock_buffer_510582
     - 0.014
     - 0.003
   * - u_history_timing_ram.u_macro/A_CLK
     - region_clock_buffer_510582
     - 0.014
     - 0.003
   * - u_segment_ram.u_macro/A_CLK and B_CLK
     - clkbuf_4_2__f_clk
     - 0.013 each
     - 0.002 each
   * - u_difference_ram.u_macro/A_CLK and B_CLK
     - clkbuf_4_9__f_clk
     - 0.013 each
     - 0.002 each

What the repairs cost
---------------------

Cells go by name, and by whether their name is already in the placed
netlist, where the timing-driven placement has put its own rebuffers and the
design rule repair its fanout and slew buffers. Rebuffers added later are,
by their name, the setup repairs' of the tree and global route stages, which
keep the 0.35 ns margin. Resized cells keep their name and have another cell
than at placement. Their area is the change and their power the whole
cells'. Areas come from the kit's LEF sizes, which give the report's 743,146
um2 of standard cells.

.. list-table:: Release 3.0's run 33, repair cells by the sign-off command
   :header-rows: 1

   * - cells
     - count
     - area (um2)
     - total mW
   * - rebuffers of the timing-driven placement
     - 4,616
     - 34,018
     - 0.934
   * - rebuffers added by the setup repairs
     - 1,604
     - 11,585
     - 0.987
   * - logic rebuilt by the setup repairs (``remap*``)
     - 270
     - 2,640
     - 0.017
   * - design rule buffers at placement / added later
     - 307 / 258
     - 2,571 / 2,117
     - 0.067 / 0.009
   * - hold buffers
     - 1,138
     - 12,813
     - 0.345
   * - port buffers
     - 549
     - 4,202
     - 0.904
   * - registers resized up / down since placement
     - 263 / 117
     - +477 / -212
     - 1.818 / 0.342
   * - logic resized up / down since placement
     - 503 / 214
     - +1,499 / -800
     - 0.042 / 0.013
   * - repair buffers resized up / down since placement
     - 714 / 894
     - +2,299 / -2,899
     - 0.158 / 0.268
   * - all standard cells, for scale
     - 46,054
     - 743,146
     - 25.935

The repair cells apart from the port buffers number 8,193, take
65,744 um2 (8.8% of the standard cell area) and draw 2.36 mW. The setup
repairs after placement added 14,225 um2 (1.9% of the cell area) in
rebuffers and rebuilt logic, which draw 1.0 mW. The resizes since placement
add 4,275 um2 and take 3,911 um2 back, 364 um2 net. Their power is the whole
cells', so it does not say what the resizes cost.
We cannot tell from one build which part of the repairs the 0.35 ns margin
asked for.

The extraction gap
------------------

``make setup-gap`` times every setup endpoint of mode ``func`` at the slow
corner four ways. The global route estimate is the global route stage's
database on its own global routes, computed again because the stage reports
only the worst path of each group. It gives +0.199 ns at
``u_derotator.u_nco.phase[31]``, where the stage's report gives +0.20 ns and
its slack file +0.201 ns. The routed figure is the balanced database, the
routed repair's input, extracted as the routed repair extracts it, without
fill. It gives +0.101 ns, which is the routed repair's own "before repair"
figure. Sign-off is the sign-off command's extracted slack, and own is our
timing with fill. Each endpoint goes to the first class that its worst path
matches, in this order. The path ends at the NCO, starts at the NCO (its
phase to the sine table), ends in the pilot tracker, starts at an SRAM
output, ends at a clock gate's enable, or starts or ends at a port, and the
rest are others. Recovery checks are left out.

.. list-table:: Release 3.0's run 33, worst setup slack by class (ns)
   :header-rows: 1

   * - class
     - global route estimate
     - routed, before the routed repair
     - sign-off
     - own with fill
   * - NCO loop
     - +0.199
     - +0.128
     - +0.350
     - +0.290
   * - NCO phase to the sine table
     - +0.436
     - +0.101
     - +0.359
     - +0.184
   * - pilot tracker
     - +0.343
     - +0.130
     - +0.317
     - +0.156
   * - SRAM read
     - +0.286
     - +0.270
     - +0.274
     - +0.255
   * - clock gate enables
     - +0.382
     - +0.246
     - +0.354
     - +0.190
   * - port paths
     - +1.081
     - +1.068
     - +1.170
     - over +0.5
   * - others
     - +0.204
     - +0.179
     - +0.357
     - +0.196

The gap compares the same endpoints. Our table with fill holds the 347
endpoints under 0.5 ns, so the gap rests on them, classed by their worst
path there. The gap is the global route estimate's slack less the extracted
slack, positive where extraction came out worse.

.. list-table:: Release 3.0's run 33, gap on the 347 endpoints (ns)
   :header-rows: 1

   * - class
     - endpoints
     - to routed, median / largest
     - to sign-off, median / largest
     - to own, median / largest
   * - NCO loop
     - 12
     - +0.070 / +0.082
     - -0.156 / -0.113
     - -0.102 / -0.038
   * - NCO phase to the sine table
     - 4
     - +0.331 / +0.335
     - +0.029 / +0.077
     - +0.199 / +0.252
   * - pilot tracker
     - 77
     - +0.130 / +0.299
     - +0.024 / +0.127
     - +0.166 / +0.293
   * - SRAM read
     - 136
     - +0.016 / +0.143
     - +0.019 / +0.142
     - +0.035 / +0.148
   * - clock gate enables
     - 5
     - +0.188 / +0.491
     - +0.162 / +0.453
     - +0.238 / +0.562
   * - others
     - 113
     - +0.075 / +0.263
     - -0.023 / +0.172
     - +0.127 / +0.355
   * - all
     - 347
     - +0.048 / +0.491
     - +0.013 / +0.453
     - +0.079 / +0.562

The worst of the 347 endpoints with fill are these.

.. list-table:: Release 3.0's run 33, the worst endpoints with fill (ns)
   :header-rows: 1

   * - endpoint, from
     - global route estimate
     - routed
     - sign-off
     - own with fill
   * - u_pilot_tracker.middle_x[16], from early_x[5]
     - +0.371
     - +0.130
     - +0.322
     - +0.156
   * - u_pilot_tracker.middle_y[19], from early_x[5]
     - +0.373
     - +0.146
     - +0.317
     - +0.157
   * - u_pilot_tracker.middle_y[10], from early_x[5]
     - +0.395
     - +0.186
     - +0.354
     - +0.172
   * - u_derotator.u_sine_table.sine[10], from u_nco.phase[28]
     - +0.436
     - +0.101
     - +0.359
     - +0.184
   * - u_pilot_tracker.middle_y[15], from early_x[5]
     - +0.363
     - +0.154
     - +0.344
     - +0.186
   * - u_peak_search.u_peak_gate enable, from the combiner's
       difference_write_data[2]
     - +0.382
     - +0.246
     - +0.375
     - +0.190
   * - u_derotator.u_nco.phase[31], from smp_in_tvalid
     - +0.199
     - +0.131
     - +0.350
     - +0.290
   * - u_config_parser.u_slot0_gate enable, from slot0[31]
     - +1.055
     - +0.564
     - +0.602
     - +0.493

On the pilot tracker's CORDIC and the NCO's phase to the sine table, the
routed wires came out 0.24 and 0.34 ns under the global route's estimate at
their worst endpoints, and up to 0.30 and 0.34 ns in the class, more than
the 0.2 ns that the flow's settings give. The routed repair then sized them
back to +0.32 and +0.36 ns by the sign-off command. Our timing with fill
keeps 0.17 to 0.20 ns of the gap on them at the median and up to 0.29 ns.
All NCO endpoints under 0.5 ns start at ``smp_in_tvalid``, and there the
estimate was pessimistic. SRAM reads moved little. The largest gap of all,
0.49 ns to the routed wires, is on a clock gate enable whose slack stays at
+0.49 ns or more.

The 0.35 ns margin
~~~~~~~~~~~~~~~~~~

* On the two classes that the margin was raised for, the gap to the routed
  wires reached 0.335 ns, nearly all of the 0.35 ns. The worst endpoint
  still had +0.101 ns before the routed repair, so these data leave no room
  to lower the margin there. At 0.15 ns, run 32 missed setup on the same
  paths (record *Floorplan of release 3.0*, Runs 31 and 32).
* After the routed repair, the sign-off command's extraction shows 0.02 to
  0.03 ns of gap at the median on those classes and at most 0.13 ns. The
  routed repair wins back what the routed wires lost. Our timing with fill
  keeps 0.17 to 0.20 ns of it, so our own setup figure is the one that needs
  the margin most.
* The repairs take one margin for all paths. SRAM reads (median 0.016 ns) and
  most other classes need far less, so part of the 0.35 ns buys repair that
  those paths do not need. What a class-wise margin would save in repair
  power was not measured.
* Clock gate enables carry the widest spread. Release 3.1's finer gates add
  enables, so their slack needs its own look after the first routed trial.

What was run
------------

* ``make power-breakdown`` and ``make setup-gap`` with ``SIGNOFF_DIR`` and
  ``BUILD`` set to release 3.0's build from the clean clone, read only. The
  breakdown took 3 s, and its nine bad inputs were each caught on their
  fault. The gap's two timing sessions took about 1 and 3 s, and its three
  bad inputs were caught.
* We read the RTL of the pilot tracker, the differential combiner, the
  history port, the NCO and the pass-through, and the activity of the
  enables named above from the sign-off command's activity table.

Not run
~~~~~~~

* The sign-off command, a rebuild, or any change to the RTL or the flow.
* Any gate proposed here. Every saving above is an estimate.
* Our power step per instance, so the comparison with fill stops at four
  groups.

Estimates and weak points
-------------------------

* Holding is judged from Q toggle rates over the whole workload, one bench
  test. A register that loads the value it holds counts as holding, so the
  high bits of counters and accumulators do too (``sample_index``). The
  threshold of a quarter of the edges fits random data, not counters.
* The leaf share splits a leaf buffer's power evenly over its clock loads.
  Trunk buffers above a leaf are not shared out.
* The savings assume power scales with clocked edges. They leave out the new
  gates, their enables and branches, and what the tree builder and the
  repairs would do with a new tree. The 1.5 ratio between the sign-off
  figure and ours comes from the register groups' internal power.
* Repair cells are told by name and by the placed netlist. The timing-driven
  placement's rebuffers cannot be split into setup and design rule work, and
  the resized cells' power is the whole cells', not the change.
* The global route estimate and the routed figures are our own sessions on
  the stages' databases. They hold ``scan_en`` low, as mode ``func`` does,
  where the stages leave it free. The first gives the global route
  stage's reported worst slack within 0.002 ns, the second the routed
  repair's exactly.
* The gap from the global route to the final layout includes the clock
  balancing, the routed repair's resizes and the hold buffers between them,
  not extraction alone. Our table with fill lists only endpoints under
  0.5 ns, so endpoints that the sign-off command or the estimate put lower
  but ours does not are not in the gap.

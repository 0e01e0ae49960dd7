Release 2.0
===========

Release 2.0 is a 150 MHz speed grade of release 1.2: the same function,
ports, modes and cycle behaviour at every port, closed at 6.667 ns on new
base layers. It is built from release 1.2's RTL with the changes that timing
needs, a new placement, clock tree and routing, inside release 1.2's outline
and pins.

Release 1.2 at 6.667 ns
-----------------------

We timed release 1.2's own layout with the func clock at 6.667 ns, without
placing or routing it again. ``make baseline-classes`` rebuilds release
1.2 from commit db0061f with that commit's scripts (release 1.1 from commit
7c2382f, then its metal change), extracts it with fill, and times it with the
present constraints and timing script (flow/timing.tcl), one corner a
session. ``scripts/path_classes.py`` then sorts every failing setup endpoint
into one class, the first that matches in this order:

* clock gate enables: the endpoint is a clock gate's enable;
* SRAM reads and writes: the path starts or ends at a macro pin;
* NCO loop and other port paths: the path starts at an input port, ends at an
  output port, or ends at the NCO's phase register;
* pilot tracker: the path starts or ends in ``u_pilot_tracker``;
* correlator array: the path ends in ``u_correlator_array``;
* the rest.

The rebuild's final DEF differs from run 20's in the wiring that the metal
change routes (five nets more in the NETS count), while release 1.1's base
is byte for byte the same; its timing is run 20's to within 4 ps of total
negative slack. Func at the slow corner, our extraction with fill:

.. list-table::
   :header-rows: 1

   * - class
     - worst setup (ns)
     - failing endpoints
     - worst path
   * - clock gate enables
     - -0.331
     - 1
     - ``u_differential_combiner.difference_write_data[31]`` to the enable of
       ``u_peak_search.u_peak_gate`` (17-bit metric and compare)
   * - SRAM reads and writes
     - -0.130
     - 4
     - ``u_history_phase_ram`` ``A_DOUT[56]`` to ``u_history_port.phase_capture[56]``
   * - NCO loop and other port paths
     - -0.150
     - 3
     - ``smp_in_tvalid`` to ``u_derotator.u_nco.phase[31]``
   * - pilot tracker
     - -0.264
     - 56
     - ``late_positive[1]`` to ``error[15]``, and the CORDIC stages
       (``turn_x`` to ``early_y``, ``early_y`` to ``middle_x``)
   * - correlator array
     - -0.239
     - 17
     - ``broadcast_valid[0]`` to ``accumulator_in_phase[4][16]``
   * - the rest
     - -0.296
     - 71
     - ``u_derotator.u_sine_table.cosine[2]`` to
       ``u_complex_multiplier.in_phase_product[21]``; also the differential
       combiner's products (31), the angle estimator's CORDIC (20) and the
       predictor's steps (9)
   * - total
     - -0.331
     - 152
     -

The total negative slack is -15.92 ns. Hold at the fast corner is +0.094 ns,
so only setup fails. The NCO loop's worst path starts at ``smp_in_tvalid``
(-0.150 ns), and the tree's spread reads 0.201 ns at the slow corner. 2,249
data pins are over the new 0.64 ns limit, since release 1.1's base layers were
built with no data limit.

A first layout of the same RTL on new base layers (synthesis and every layout
stage at 6.667 ns, flow at commit 064729f) failed by -0.121 ns on 4 endpoints
with fill, all in ``u_differential_combiner.common_product``, where the
pre-added ``current_sum`` and the segment RAM's capture register
``previous_word`` meet in one multiplier. By sign-off, without fill, it gave
+0.154 ns setup, +0.045 ns hold, a clock skew of 0.165 ns and 2 data pins
over 0.64 ns. That layout is the starting point of the changes below.

Changes
-------

RTL, each change keeping the cycle behaviour at every port (specification,
Timing at 150 MHz):

* ``differential_combiner``: the current word's two pre-adds are registered
  from ``dump_sum`` beside ``read_current``, and the three products are
  ``aI (bI - bQ)``, ``bQ (aI + aQ)`` and ``bI (aQ - aI)``, 31 bits wide, so
  only one pre-add stays behind the segment RAM's capture register. 34
  registers more, 6 fewer product bits.
* ``correlator_array``: the dump select registers its two 17-bit selections
  and halves them after the register; an accumulator's restart no longer
  takes ``broadcast_valid``, which drops it from 34 gates of each offset.
* ``peak_search``: the metric adds the ones' complements of the negative
  components and both carries in one adder.

Synthesis then gives 34,699 logic cells and 5,584 registers (34,910 and
5,551 for release 1.2's RTL at 6.667 ns). The locked testbench and model pass
unchanged, and the mutant draw moved only line numbers.

Flow, each step from a report or a measurement (runs/clock_tree_2_0.rst,
runs/placement_2_0.rst):

* the core fixed at release 1.2's, and a floorplan check of every pin
  against release 1.2's;
* the history write registers held below the inner row's gap, no rows in the
  macro gaps, no cells under the TopMetal1 straps in global placement, the
  port buffers by their pins and stages, and the soft-bit stage registers in
  bit order across the corridor;
* each rail's stack to TopMetal1 held to two columns of cuts;
* repair with 25% of each slew limit in hand and a second slew pass on the
  routes;
* the clock tree's trim of early branches, and a balance stage on the routed
  wires with delays, own parents, repeaters and resizes;
* a last repair on the routed wires' extraction;
* our extraction with the LEF's via cut resistances.

Path classes
------------

Func at the slow corner, own timing with fill, setup endpoints under 0.3 ns
by class (the first class that matches, as above). Release 1.2's layout
comes from its own extraction (the database's 2 ohms a via cut), release
2.0's from ours with the LEF's 20 ohms.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 at 6.667 ns, worst (ns)
     - endpoints under 0.3 ns
     - release 2.0, worst (ns)
     - endpoints under 0.3 ns
   * - clock gate enables
     - -0.331
     - 3
     - +0.117
     - 2
   * - SRAM reads and writes
     - -0.130
     - 53
     - +0.210
     - 11
   * - NCO loop and other port paths
     - -0.150
     - 17
     - +0.239
     - 3
   * - pilot tracker
     - -0.264
     - 112
     - +0.039
     - 50
   * - correlator array
     - -0.239
     - 86
     - +0.159
     - 4
   * - the rest
     - -0.296
     - 161
     - +0.149
     - 41
   * - total
     - -0.331
     - 432
     - +0.039
     - 111

No endpoint of release 2.0 fails. Its worst path is the pilot tracker's
CORDIC, ``early_x[19]`` to ``middle_x[17]``, +0.039 ns; the stage from
``turn_x`` and ``turn_y`` is within 0.01 ns of it. The SRAM clock pins arrive
0.023 ns before to 0.073 ns after the registers' mean at the slow corner, and
the worst read, ``u_history_phase_ram`` to ``phase_capture[47]``, has
+0.210 ns, so no useful skew was added at the macros.

Before and after
----------------

Release 1.2 is run 20 (runs/release_1_2.rst) at 7.14 ns; release 2.0 is run
27 at 6.667 ns. Sign-off figures are the sign-off command's, without fill;
own figures are our timing with fill, release 1.2's from its own extraction
(2 ohms a via cut) and release 2.0's from ours with the LEF's 20 ohms.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 20)
     - release 2.0 (run 27)
   * - clock period, func (ns)
     - 7.14
     - 6.667
   * - logic cells / registers at synthesis
     - 34,559 / 5,550
     - 34,699 / 5,584
   * - all cells at synthesis, sign-off's ``synth_cells``
     - 35,058
     - 35,839
   * - final cell area, without fill (um2)
     - 715,235
     - 734,504
   * - setup, func slow, sign-off / own with fill (ns)
     - +0.356 / +0.142
     - +0.263 / +0.039
   * - setup, shift slow, sign-off (ns)
     - +8.416
     - +8.808
   * - hold, fast, sign-off / own with fill (ns)
     - +0.066 / +0.094
     - +0.057 / +0.061
   * - NCO loop setup, slow / fast (ns, own with fill)
     - +0.323 / +2.314
     - +0.239 / +1.987
   * - NCO loop hold, slow / fast (ns, own with fill)
     - +0.395 / +0.137
     - +0.442 / +0.148
   * - scan capture setup / hold / recovery / removal (ns, own, worst corner)
     - +4.403 / +0.094 / +4.403 / +0.407
     - +5.680 / +0.061 / +6.321 / +0.113
   * - clock insertion, slow (ns, sign-off mean / own latest)
     - 1.590 / 1.784
     - 1.775 / 1.979
   * - clock skew, slow (ns, sign-off / own)
     - 0.232 / 0.201
     - 0.134 / 0.143
   * - clock skew, fast (ns, own)
     - 0.111
     - 0.117
   * - port skew (ns, sign-off)
     - 0.070
     - 0.062
   * - worst clock / data transition, slow (ns, own with fill)
     - 0.175 / 1.604, limits 0.23 / 1.75
     - 0.203 / 0.570, limits 0.23 / 0.64
   * - data pins over 0.64 ns, slow
     - 2,249
     - 0
   * - global route over the reserved capacity
     - 11 edges, 11 tracks (run 17)
     - 0
   * - workload power, sign-off / own with fill (mW)
     - 25.30 / 21.08
     - 26.05 / 21.48
   * - of it sequential, clock, combinational, macros (mW, sign-off)
     - 14.36, 5.45, 3.80, 1.69 (run 17)
     - 14.79, 4.89, 4.56, 1.81
   * - static drop, VDD (%)
     - 0.083
     - 0.43
   * - record, pilot and pass-through latency (cycles)
     - 61, 17, 2
     - 61, 17, 2
   * - coverage, lines / branches
     - 99.9% / 99.5%
     - 99.9% / 99.5%
   * - mutants, default draw, all / control (own bench)
     - 93.3% / 95.0%
     - 93.3% / 95.0%
   * - mutants, second draw (``--seed 2``), all / control (own bench)
     - 90.0% / 100%
     - 90.0% / 100%
   * - scan chains
     - 8 of 693 or 694, ``read_stage3`` on none
     - 8 of 697 or 698, ``read_stage3`` on one
   * - die (um)
     - 1,812.48 x 1,209.60
     - 1,812.48 x 1,209.60, every pin in place

Power grows by 3% at 7% more clock: the sequential and combinational parts
grow with the rate, and the clock tree's part falls from 5.45 to 4.89 mW on
the new tree. We did not trace the clock tree's part further. At the same
energy a sample as release 1.1's 26.0 mW at 140 MHz, the budget at 150 MHz
is 27.9 mW.

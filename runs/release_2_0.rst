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

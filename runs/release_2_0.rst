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
the new tree. At the same energy a sample as release 1.1's 26.0 mW at
140 MHz, the budget at 150 MHz is 27.9 mW.

The clock tree's part was traced after the release from the sign-off
command's per-instance power tables (``power/instances.tsv``) of run 20 and of
the release run of run 27's layout, with ``scripts/clock_power_split.py``,
which sums the tree buffers (``clkbuf*``, ``balance*``) apart for the free
tree and for the branches behind a clock gate in each final netlist:

.. list-table::
   :header-rows: 1

   * - tree buffers, internal / switching power (mW, sign-off)
     - release 1.2 (run 20, 140 MHz)
     - release 2.0 (run 27, 150 MHz)
   * - free tree
     - 239 buffers, 1.831 / 2.240
     - 230 buffers, 1.153 / 2.256
   * - behind a clock gate
     - 779 buffers, 0.498 / 0.646
     - 803 buffers, 0.495 / 0.719
   * - all
     - 1,018 buffers, 2.329 / 2.885
     - 1,033 buffers, 1.648 / 2.975

The fall is in the internal power of the free tree's buffers. Its leaves
are smaller: 156 ``sg13g2_buf_2``, 38 ``sg13g2_buf_4`` and 21
``sg13g2_buf_8`` in release 2.0, against 2, 120 and 88 in release 1.2, and a
smaller buffer spends less internal energy a transition (3.0 uW a
``sg13g2_buf_2`` leaf against 5.2 uW a ``sg13g2_buf_4`` and 10.4 uW a
``sg13g2_buf_8`` in release 1.2). The tree builder chose those sizes: the
branch trim resized 21 of its 993 buffers (``cts.log``). The switching power of
the free tree stayed at 2.24 to 2.26 mW at 7% more clock, so the capacitance
that it switches fell by about 6%. Why the builder took smaller leaves on
the new placement was not traced.

Commands
--------

Release 2.0 is the tree of commit 80bbaff. It was built and signed off from
a fresh clone of that commit, beside the project's lock, with its build
folder a link to an empty folder, on 4 threads for the layout stages. In the
clone, in this order::

    make signoff
    signoff run signoff/contrail_bht.toml --release
    make views

``make signoff`` took 24 min 5 s and exited 0, the release run 4 min 31 s
and exited 0, and ``make views`` found every view already built and exited
0. The clone's final DEF and GDS equal run 27's byte for byte. Before it, a
whole ``signoff run signoff/contrail_bht.toml --record`` on run 27 wrote
runs/signoff.csv (12 min 42 s, SIGNOFF PASS).

After the release, commit 3641e22 added the floorplan check ``stage_order``
and scripts/clock_power_split.py and corrected the drop budget's comment in
flow/pdn.tcl. ``make signoff`` on that tree, from an emptied build folder,
took 23 min 58 s and exited 0: SIGNOFF PASS with 30 checks, every own check
passed and every bad input caught, ``stage_order``'s among them. Its final
DEF and GDS equal run 27's byte for byte, and its ``rtl`` note again left 212
of 18,848 compare points in ``u_derotator.u_complex_multiplier`` to random
cycles.

Sign-off
--------

``make signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 14 s
    PASS  slack        36 of 36 items passed, 38 s
    PASS  clocks       10 of 10 items passed, 77 s
    PASS  gatesim      22 of 22 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 160 s
    PASS  rtl          7 of 7 items passed, 246 s
    PASS  drc          3 of 3 items passed, 754 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release``::

    PASS  mutants      2 of 2 items passed, 128 s
    PASS  drc          3 of 3 items passed, 267 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=35839 ... power_mw=26.047 period_ns=6.667 setup_slack_ns=0.2627 hold_slack_ns=0.05717 ...
    SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open and no pending list exists. The configuration has no
``[frozen]`` table, since every layer is new. At a release the mutant check
counts the design's own bench alone: 28 of 30 caught (93.3%, bar 85%) and 19
of 20 in control logic (95%, bar 70%), with the survivors of release 1.2
(register_bank.sv:119, pilot_tracker.sv:454, and predictor.sv:191 in control
logic, which the extra bench's gate checkers catch). The second draw
(``--seed 2``, run on run 27's RTL) caught 28 of 30 and 20 of 20, by the own
bench 90.0% and 100%. Coverage by the own bench is 99.9% of lines and 99.5%
of branches.

Notes of the sign-off command, and what was done about each:

* equiv and rtl: compared with ``scan_en`` and ``scan_mode`` low, scan
  outputs not compared. Scan is checked by our scan trace and shift
  simulation on the final netlist (8 chains of 697 to 698 flip-flops, 5,582
  in all, every pattern bit seen after 1,460 shifts) and by the test enable
  check (88 gates from ``scan_en``), which passed.
* rtl: 212 of 18,848 compare points (``u_derotator.u_complex_multiplier``)
  rest on 20,000 random cycles, in each of the record run, ``make signoff``
  and the release run, and again in the later ``make signoff`` on commit
  3641e22. A later clean rebuild of commit 4009fb1 left 317 of 18,848, in
  ``u_angle_estimator.angle``, so release 2.0's layout has given 212 to 317
  points in those two units. Release 1.2's runs left 217
  (``u_derotator.u_complex_multiplier``) and 326 (``u_angle_estimator.angle``).
  Our equivalence check of the final netlist against the RTL, in ``make
  signoff``, proved every point (EQUIVALENT, exit 0).
* mutants: the survivors are proved to change no port by
  ``make mutant-proofs``, which passed in ``make signoff``. Five mutants of
  the whole draw and one of the control draw were set aside by the command's
  own rule and redrawn.
* crossings: mode shift was not searched, and Gray coding, pulse widths and
  data stability are left to the bench. Its crossings are the asynchronous
  reset into the reset synchronizer, which the bench's reset runs and the
  four-state reset check cover.
* corners: the kit's extraction rules are nominal, scaled by 1.12 and 0.88,
  as our own extraction does.
* constrained: ``rst_n`` is timed by its maximum delay alone (6.667 ns).
* power: activity from a run without cell delays, so glitch power is left
  out, and the flip-flops' stateless internal power tables are counted on top
  of the state tables (runs/power_comparison.rst); ours with fill is
  21.48 mW.
* routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets
  with a non-default rule were held to the LEF's spacing. The kit's DRC deck
  passed on the GDS.
* ir: static, with ideal supplies at the chip's TopMetal2 crossings; 0.43%
  (5.2 mV) on VDD.
* lvs and drc: the SRAM macros are black boxes, and density was not checked
  by the command. ``make density`` ran the kit's density deck on the filled
  GDS and passed on every layer of the block.

Own checks
----------

Every own check in ``make signoff`` passed, and each bad input was caught:
timing of func, shift and capture at both corners with the transition limits
and the SRAM input limit, the release targets (clock skew 0.134 ns, power
26.05 mW, 34,699 logic cells, no global route edge over), power with fill
(21.48 mW), the views checks in both modes, floorplan (every pin at release
1.2's place, the history writers below the gap), TopMetal2, strict antennas,
fill, density, the four-state reset check, scan trace and shift on the final
netlist, the bound checkers, the bench's bad inputs, the mutant proofs, the
test enable of every clock gate on the final netlist, equivalence of the
final netlist with the RTL, and the gate-level latencies (pilot 17 cycles,
pass-through 2, four runs).

What is not run, or open
------------------------

* ``make mutant-equivalence`` is no part of ``make ci`` or ``make signoff``:
  the equivalence checker gives no answer on mutant pilot_tracker.sv:454.
* Host writes that reach the preset registers while a read is in flight are
  not driven by the bench (doc/verification.rst).
* The pilot tracker's CORDIC stage 3 is the worst path, +0.039 ns own with
  fill, and paths that the RTL does not change moved by up to 0.35 ns between
  layouts during this work, so a small change elsewhere can take that margin.
* The clock tree's share of power fell from 5.45 to 4.89 mW, in the internal
  power of the free tree's smaller leaf buffers (see Before and after); why
  the tree builder took smaller leaves on the new placement was not traced.

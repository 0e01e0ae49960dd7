Release 3.0
===========

Release 3.0 is the tree of commit adc7723. It gives the chip area back:
release 2.0's netlist, function,
ports, modes, clock and cycle behaviour at every port, on a core at 60%
utilization in a new outline, 1,693.44 x 1,130.22 um, 12.7% less die area
than release 2.0. The RTL does not change. The floorplan, the clock tree
round the new macro stack, the repairs and the metal fill do
(:doc:`floorplan_3_0`). Release 2.0's run 27 is the "before" column of every
table below; it was not built again.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 27)
     - release 3.0 (run 33)
   * - utilization, synthesized instances over the core
     - 52.3%
     - 59.99%
   * - die (um)
     - 1,812.48 x 1,209.60, 2,192,376 um2
     - 1,693.44 x 1,130.22, 1,913,960 um2
   * - south row
     - segment and difference RAMs, MX, 40 um apart
     - the same
   * - single-port RAMs
     - two north rows of two, 60 um gaps, history channel 80 um, history
       bus through the inner row's gap
     - one stack of four, centred between the west edge and the corridor:
       history pair facing an 80 um channel, predictor pair facing a 120 um
       channel, both channels open at both ends
   * - soft-bit corridor
     - 120 um, east of the north rows
     - 120 um, east of the difference RAM
   * - history write registers
     - below the inner row's gap
     - at the history channel's east mouth
   * - pins
     - west and east at 1.68 um on the band's centre
     - the same edges, layers and order; east at 3.36 um
   * - clock tree
     - one tree from the builder, trimmed and balanced
     - the same, with buffers by region round the stack
   * - density in the logic area (cells without fill over the core clear of
       macros, halos and the corridor)
     - 53.1%
     - 67.7%

Before and after
----------------

Sign-off figures are the sign-off command's, on its extraction without fill;
own figures are our extraction of the filled layout with the LEF's via cut
resistances and our timing (``make timing``). Release 3.0's sign-off figures
come from the whole sign-off run on run 33's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 27)
     - release 3.0 (run 33)
   * - die area (um2), at most 1,930,000
     - 2,192,376
     - 1,913,960
   * - core, width over height
     - 1,802.88 x 1,202.04 um, 1.500
     - 1,683.84 x 1,122.66 um, 1.4999
   * - logic cells / registers at synthesis, sign-off's ``synth_cells``
     - 34,699 / 5,584, 35,839
     - the same netlist
   * - final cell area without fill (um2), placed cells
     - 734,504, 45,313
     - 743,146, 46,054
   * - routed wire length (um)
     - 2,477,543
     - 2,471,252
   * - setup, func slow, sign-off / own with fill (ns)
     - +0.263 / +0.039
     - +0.274 / +0.156
   * - setup, shift slow, sign-off (ns)
     - +8.808
     - +8.883
   * - hold, fast, sign-off / own with fill (ns)
     - +0.057 / +0.061
     - +0.069 / +0.072
   * - NCO loop setup, slow / fast (ns, own with fill)
     - +0.239 / +1.987
     - +0.290 / +2.018
   * - NCO loop hold, slow / fast (ns, own with fill)
     - +0.442 / +0.148
     - +0.378 / +0.122
   * - scan capture setup / hold / recovery / removal (ns, own, worst corner)
     - +5.680 / +0.061 / +6.321 / +0.113
     - +5.963 / +0.067 / +5.963 / +0.067
   * - clock insertion, slow (ns, sign-off mean / own latest)
     - 1.775 / 1.979
     - 1.907 / 2.110
   * - clock skew, slow (ns, sign-off / own)
     - 0.134 / 0.143
     - 0.118 / 0.124
   * - clock skew, fast (ns, own)
     - 0.117
     - 0.099
   * - port skew (ns, sign-off)
     - 0.062
     - 0.043
   * - worst clock / data transition, slow (ns, own with fill)
     - 0.203 / 0.570
     - 0.200 / 0.505, limits 0.23 / 0.64, no pin over
   * - SRAM inputs, worst transition, slow (ns, own)
     - 0.327
     - 0.325, limit 0.446
   * - global route over the reserved capacity
     - 0
     - 0
   * - workload power, sign-off / own with fill (mW), at most 27.9
     - 26.05 / 21.48
     - 27.74 / 23.26
   * - of it sequential, clock, combinational, macros (mW, sign-off)
     - 14.79, 4.89, 4.56, 1.81
     - 14.90, 5.63, 5.40, 1.81
   * - static drop, VDD (%)
     - 0.43
     - 0.25
   * - metal density with fill, Metal1 to Metal5 (%)
     - 42.4, 35.1, 35.9, 43.4, 52.3
     - 41.1, 35.8, 39.0, 39.0, 50.3, Metal2 and Metal3 by the gap fill
   * - record, pilot and pass-through latency (cycles)
     - 61, 17, 2
     - 61, 17, 2
   * - coverage, lines / branches
     - 99.9% / 99.5%
     - 99.9% / 99.5%
   * - mutants, default draw, all / control (own bench)
     - 93.3% / 95.0%
     - 93.3% / 95.0%
   * - scan chains
     - 8 of 697 or 698
     - 8 of 697 or 698, trace and shift pass on the final netlist

Power rises by 1.69 mW, within the 27.9 mW budget by 0.16 mW. The clock
tree's part grows by 0.74 mW: the region buffers and the deeper branches
below them, and the SRAM clock wires of the predictor pair, which run round
the stack (review row F7). Its buffers take 2.08 mW internal and 3.09 mW
switching power against 1.65 and 2.98 mW in release 2.0
(``scripts/clock_power_split.py`` on the sign-off command's instance
tables). The combinational part grows by 0.84 mW with the larger cells that
repair chose for its 0.35 ns of setup in hand.

Path classes
------------

Func at the slow corner, own timing with fill, setup endpoints under 0.3 ns
by class, the first class that matches (``scripts/path_classes.py``, as in
the release 2.0 record).

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0, worst (ns)
     - endpoints under 0.3 ns
     - release 3.0, worst (ns)
     - endpoints under 0.3 ns
   * - clock gate enables
     - +0.117
     - 2
     - +0.190
     - 2
   * - SRAM reads and writes
     - +0.210
     - 11
     - +0.255
     - 1
   * - NCO loop and other port paths
     - +0.239
     - 3
     - +0.290
     - 2
   * - pilot tracker
     - +0.039
     - 50
     - +0.156
     - 34
   * - correlator array
     - +0.159
     - 4
     - +0.201
     - 1
   * - the rest
     - +0.149
     - 41
     - +0.184
     - 35
   * - total
     - +0.039
     - 111
     - +0.156
     - 75

The worst path is again the pilot tracker's CORDIC, ``early_x[5]`` to
``middle_x[16]``, now +0.156 ns. The NCO's phase to the sine table follows
in the rest (+0.184 ns). The worst SRAM path is a gain RAM read into
``u_predictor.gain_capture[15]``, whose clock comes round the stack (review
row F7).

Sign-off
--------

A whole ``signoff run signoff/contrail_bht.toml`` on run 33 before the gap
fill passed every check but ``record``, which compares with release 2.0's
recorded figures (core and die area, power). The sign-off command's
extraction does not see fill, so only its DRC, LVS and antenna checks read
the gap fill, and they passed on it. The notes, and what was done about
each:

* equiv and rtl: compared with ``scan_en`` and ``scan_mode`` low, scan outputs
  not compared. Scan is checked by our scan trace and shift simulation on the
  final netlist (8 chains of 697 to 698 flip-flops, 5,582 in all) and by the
  test enable check, which passed. The ``rtl`` check left 214 of 18,848
  compare points (``u_derotator.u_complex_multiplier``) to random cycles in
  this run; our equivalence check of the final netlist against the RTL
  proved every point (EQUIVALENT, exit 0). The count moves between runs of
  the same layout: a later clean rebuild of commit a2c43eb left 312 points in
  ``u_angle_estimator.angle``, so release 3.0's runs range from 214 to 312,
  in either unit.
* mutants: the survivors register_bank.sv:119 and pilot_tracker.sv:454 are
  proved to change no port by ``make mutant-proofs``.
* crossings: the shift mode was not searched, since it only shifts the
  chains; the scan shift simulation covers it.
* ir: static, with the supplies at the 187 points where the chip's
  TopMetal2 pairs cross each net's TopMetal1 straps.
* lvs: the SRAMs are black boxes, the kit's own layouts.
* routing: the router's checker skips some LEF58_ENCLOSURE rules; the DRC
  deck checks them, and passed.
* corners: the extraction rules are nominal, and the corners scale their
  capacitance by 1.12 and 0.88, as our timing does.
* power: the activity comes from a simulation without cell delays, so glitch
  power is left out.
* constrained: ``rst_n`` is timed by its set_max_delay alone.
* second mutant draw (``signoff run --only mutants --seed 2`` on run 33's
  tree): 90.0% of all and 100% of control logic by the design's own bench,
  the survivors angle_estimator.sv:201 and pilot_tracker.sv:429, as in
  release 2.0, since the RTL and the bench are release 2.0's.

Commands
--------

Release 3.0 is the tree of commit adc7723. It was built and signed off from
a fresh clone of that commit, beside the project's lock, with its build
folder a link to an empty folder, on 4 threads for the layout stages. In the
clone, in this order::

    make signoff
    signoff run signoff/contrail_bht.toml --release
    make views

``make signoff`` took 21 min 39 s and exited 0: SIGNOFF PASS with 30
checks, nothing open, every own check passed and every bad input caught.
The release run took 4 min 24 s and gave SIGNOFF PASS, and ``make views``
found every view already built and exited 0. The clone's final DEF and GDS
equal run 33's byte for byte. Before it, a whole ``signoff run
signoff/contrail_bht.toml --record`` on run 33 wrote runs/signoff.csv (9 min
45 s, SIGNOFF PASS). Our power with fill on the clone's workload run is
23.26 mW.

After the release
-----------------

Later commits, which leave the layout alone, complete the bad inputs of our
own checks. In release 3.0's tree, 15 of the floorplan check's 24 checks
(settings, utilization, aspect, width, height, halos, keep-outs, gap
blockage, corridor, pin sides, bus order, scan flip-flops, chains, grid
layers and pass-through) and three of the release targets check's five
(clock skew, logic cells, global route overflow) had no bad input that they
were seen to fail on, nor had four of our timing check's judged figures (NCO
loop hold; capture setup, hold and recovery), the pass-through latency of
the gate-level latency check, or the power check's sum of its groups. Each
now has one in tests/cases, and the floorplan and release targets checks
fail when a check that passes has none. Cases on the floorplan's own DEF
(``.start.sed``) change the rows or the cells before placement: the flip-flops
swapped for their scan twins put the utilization at 64.3%, and rows cut or
narrowed fail the aspect (1.573), the width (1,536.00 um) and the height
(982.80 um). The checks whose names had spaces now use underscores
(``keep_outs``, ``gap_blockage``, ``pin_sides``, ``bus_order``,
``scan_flops``, ``grid_layers``, ``pass_through``). On run 33's placement
every check passes and every bad input is caught (``make check-floorplan``,
``make check-targets``, ``make check-timing-cases``, ``make gate-latencies``
and ``make power-fill``).

``make signoff`` on a fresh clone of commit b691208, which holds these
cases, took 23 min 24 s and gave SIGNOFF PASS (30 checks) with every own
check passed and every bad input caught; its final DEF and GDS equal run
33's byte for byte, and its ``rtl`` note left 214 of 18,848 compare
points (``u_derotator.u_complex_multiplier``) to random cycles. ``.ci/run`` on
a fresh clone of that commit with an empty HOME gave "ci: 10 passed, 0
failed" in 3 min 20 s.


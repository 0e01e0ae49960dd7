Release 3.1
===========

Release 3.1 is the tree of commit 0ca3839. It gives workload power back in
release 3.0's outline: the same die, pins, macro arrangement and power
grid, the same function, ports, modes and cycle behaviour at every port,
and the same 6.667 ns clock. The RTL gates the register groups that held in
most of their clock edges, every SRAM clock pin takes its clock from a
buffer in its own region, and the clock tree is built and balanced anew.
Release 3.0's run 33 is the "before" column of every table below; it was
not built again. Run 37 is release 3.1's layout.

Power analysis
--------------

Run 33 draws 27.74 mW on the workload by the sign-off command. We split its
instance table by group, unit, clock gate and clock tree part
(``make power-breakdown``, :doc:`power_analysis_3_0`). Flip-flops took
14.90 mW, 53.7% of the whole, and 1,352 of the 5,620 took every clock edge.
A flip-flop on every edge costs about 5 uW by sign-off even when its data
hold, one behind a mostly closed gate about 1 uW. The groups that took
every edge and held in most of them:

* the differential combiner's five stages, 442 registers, 2.47 mW, with a
  dump in them in 9.6% of the workload's cycles;
* the pilot tracker's CORDIC stages and correction output, behind a unit
  gate open in 96.7% of cycles, 2.68 mW with its branch of the tree, where
  a pilot field reaches the stages in 0.08% of cycles. ``armed`` held the
  gate open in 66.0% of cycles and the idle first-symbol flag in most of the
  rest;
* the history port's two capture registers, 128 bits, 0.82 mW, which no
  readback read of the workload used.

The pass-through (4.38 mW), the derotator's pipeline (2.25 mW) and the NCO
accumulators load on every edge by design. The clock tree took 5.48 mW, the
repair and port buffers 3.25 mW, of them 1.0 mW for the setup repair after
placement. The repairs keep 0.35 ns of setup in hand at the tree and global
route stages, and the gap that it covers measured up to 0.335 ns on the
NCO's phase path and 0.299 ns on the pilot tracker in run 33 (``make
setup-gap``), and up to 0.325 ns in run 37, so the margin stays
(specification, Repair).

Planned and measured
--------------------

The plan is in the specification (Workload power). Measured savings are the
change of each unit's power by sign-off from run 33 to run 37, the unit's
registers, gates and the tree buffers behind its gates.

.. list-table::
   :header-rows: 1

   * - change
     - planned (mW)
     - measured (mW)
   * - gates for the differential combiner's five stages
     - 2.1
     - 1.83 (2.472 to 0.644)
   * - gates for the pilot tracker's CORDIC stages and correction output,
       and its symbol flags low outside a pilot sample
     - 1.5 and 0.3
     - 2.18 (2.684 to 0.506); the unit gate's open time fell from 96.7% to
       66.1%
   * - gates for the history capture registers
     - 0.8
     - 0.81 (0.902 to 0.089)
   * - SRAM clock buffers in their own regions
     - small
     - 0.04, the state and gain RAMs' clock wires (0.025 and 0.022 to 0.002
       each)
   * - repair margin
     - up to a few tenths
     - none: kept at 0.35 ns after the gap was measured
   * - the clock tree's skew work (:doc:`clock_skew_3_1`)
     - not planned
     - costs 1.06 (run 36's 21.99 to run 37's 23.05), six balance rounds
       and 268 more tree buffers
   * - hold buffers, which the wider gated tree needs
     - not planned
     - costs 0.51 (0.345 to 0.857)
   * - total
     - 4.7
     - 4.70 (27.74 to 23.05)

Before and after
----------------

Sign-off figures are the sign-off command's, on its extraction without fill;
own figures come from our extraction of the filled layout and our timing
scripts (``make timing``, ``make power-fill``). Both are of run 37.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 33)
     - release 3.1 (run 37)
   * - die (um), die area (um2)
     - 1,693.44 x 1,130.22, 1,913,960
     - the same
   * - utilization, synthesized instances over the core, at most 60.5%
     - 59.99%
     - 59.97%
   * - logic cells / registers at synthesis, sign-off's ``synth_cells``
     - 34,699 / 5,584, 35,839
     - 35,116 / 5,584, 35,846
   * - final cell area without fill (um2), placed cells
     - 743,146, 46,054
     - 758,367, 47,074
   * - routed wire length (um), clock nets among it
     - 2,471,252, 176,878
     - 2,485,628, 194,490
   * - workload power, sign-off / own with fill (mW), at most 25.1
     - 27.74 / 23.26
     - 23.05 / 20.31
   * - registers, clock gates, clock tree buffers (mW, sign-off)
     - 14.90, 0.15, 5.48
     - 10.45, 0.17, 4.98
   * - combinational logic, repair and port buffers, macros (mW, sign-off)
     - 2.15, 3.25, 1.81
     - 2.16, 3.48, 1.81
   * - clock tree buffers, of them behind gates
     - 1,118, 843
     - 1,477, 1,226
   * - setup, func slow, sign-off / own with fill (ns)
     - +0.274 / +0.156
     - +0.238 / +0.163
   * - setup, shift slow, sign-off (ns)
     - +8.883
     - +8.837
   * - hold, fast, sign-off / own with fill (ns)
     - +0.069 / +0.072
     - +0.064 / +0.064
   * - NCO loop setup, slow / fast (ns, own with fill)
     - +0.290 / +2.018
     - +0.254 / +1.962
   * - NCO loop hold, slow / fast (ns, own with fill)
     - +0.378 / +0.122
     - +0.365 / +0.133
   * - scan capture setup / hold / recovery / removal (ns, own, worst corner)
     - +5.963 / +0.067 / +5.963 / +0.067
     - +6.160 / +0.050 / +6.352 / +0.050
   * - clock insertion, slow (ns, sign-off mean / own latest)
     - 1.907 / 2.110
     - 2.202 / 2.423
   * - clock skew (ns, sign-off / own slow / own fast), at most 0.15
     - 0.118 / 0.124 / 0.099
     - 0.109 / 0.128 / 0.088
   * - port skew (ns, sign-off)
     - 0.043
     - 0.062
   * - worst clock / data transition, slow (ns, own with fill)
     - 0.200 / 0.505
     - 0.206 / 0.599, limits 0.23 / 0.64, no pin over
   * - SRAM inputs, worst transition, slow (ns, own)
     - 0.325
     - 0.295, limit 0.446
   * - routed clock wire from the last buffer to the state and gain RAMs'
       ``A_CLK``, at most 300 um
     - 1,069.7 and 978.8 um
     - 33.3 and 33.6 um
   * - the other six SRAM clock pins
     - 36.5 to 93.3 um
     - 30.9 to 98.4 um
   * - clock slew at the state and gain RAMs' ``A_CLK``, slow / fast (ns)
     - 0.200 / 0.101 and 0.177 / 0.091
     - 0.042 / 0.018 and 0.042 / 0.018
   * - clock slew at the other SRAM clock pins, slow / fast (ns)
     - 0.041 to 0.047 / 0.018 to 0.020
     - 0.040 to 0.047 / 0.017 to 0.020
   * - global route over the reserved capacity
     - 0
     - 0
   * - static drop, VDD (%)
     - 0.25
     - 0.30
   * - record, pilot and pass-through latency (cycles)
     - 61, 17, 2
     - 61, 17, 2
   * - coverage, lines / branches
     - 99.9% / 99.5%
     - 99.9% / 99.5%
   * - mutants, default draw, all / control (own bench)
     - 93.3% / 95.0%
     - 93.3% / 95.0%
   * - mutants, second draw, all / control (own bench)
     - 90.0% / 100%
     - 93.3% / 100%
   * - scan chains
     - 8 of 697 or 698
     - 8 of 697 or 698, trace and shift pass on the final netlist

Run 37's final DEF holds run 33's die area, its 627 pins, its six macro
placements and its special nets (the power grid) line for line; we compared
those sections of the two DEFs.

Power falls by 4.70 mW by sign-off and 2.95 mW by our figure with fill,
which counts the flip-flops' clock energy about half as high
(:doc:`power_comparison`). The registers give 4.45 mW and the clock tree
0.50 mW, while the tree's six balance rounds, which close the skew, and the
hold buffers that the gated branches need take 1.6 mW of it back. The SRAM
clock pins of the state and gain RAMs arrive 0.127 ns after the registers'
mean at the slow corner, behind the feed buffer that reaches their channel.

Path classes
------------

Func at the slow corner, own timing with fill, setup endpoints under 0.3 ns
by class, the first class that matches (``scripts/path_classes.py``).

.. list-table::
   :header-rows: 1

   * - class
     - release 3.0, worst (ns)
     - endpoints under 0.3 ns
     - release 3.1, worst (ns)
     - endpoints under 0.3 ns
   * - clock gate enables
     - +0.190
     - 2
     - +0.281
     - 1
   * - SRAM reads and writes
     - +0.255
     - 1
     - +0.207
     - 29
   * - NCO loop and other port paths
     - +0.290
     - 2
     - +0.254
     - 7
   * - pilot tracker
     - +0.156
     - 34
     - +0.178
     - 34
   * - correlator array
     - +0.201
     - 1
     - none under 0.3
     - 0
   * - the rest
     - +0.184
     - 35
     - +0.163
     - 34
   * - total
     - +0.156
     - 75
     - +0.163
     - 105

The worst path is now the sample input to the complex multiplier
(``sample_quadrature[1]`` to ``cosine_product[21]``, +0.163 ns), with the
NCO's phase to the sine table beside it (+0.164 ns). The pilot tracker's
CORDIC, which now launches and captures behind its own stage gates (review
row P4), keeps +0.178 ns. The SRAM reads grow to 29 endpoints under 0.3 ns,
all of them the state and gain RAMs' reads into ``u_predictor``, whose
macro clock arrives 0.127 ns late, and the worst keeps +0.207 ns.

Sign-off
--------

A whole ``signoff run signoff/contrail_bht.toml --record`` on run 37 passed
every check (SIGNOFF PASS, 29 checks, 13 min 21 s on 6 cores) and wrote
runs/signoff.csv. The notes, and what was done about each:

* equiv and rtl: compared with ``scan_en`` and ``scan_mode`` low, scan outputs
  not compared. Scan is checked by our scan trace and shift simulation on the
  final netlist and by the test enable check. The ``rtl`` check left 314 of
  18,848 compare points (``u_angle_estimator.angle``) to random cycles in
  run 37 and 213 (``u_derotator.u_complex_multiplier``) in run 36, so
  release 3.1's runs range from 213 to 314, in either unit, as release
  3.0's did (214 to 312). Our equivalence check of the final netlist against
  the RTL proves every point.
* mutants: the survivors register_bank.sv:119 and pilot_tracker.sv:514 are
  proved to change no port by ``make mutant-proofs``; the second is release
  3.0's pilot_tracker.sv:454, moved by the stage gates. After the release,
  ``make mutant-equivalence`` on release 3.1's RTL gave no answer on it
  after 6 min 46 s, as on release 3.0's, so the formal proof stands alone
  there (doc/verification.rst). The second draw
  (``--seed 2``) leaves angle_estimator.sv:201, as in release 3.0. No
  mutant of the new gates' enables survives; the gate checkers' bad inputs
  open each kind of new gate in an idle cycle and are caught.
* crossings: the shift mode was not searched, since it only shifts the
  chains; the scan shift simulation covers it.
* ir: static, with the supplies at the 187 points where the chip's TopMetal2
  pairs cross each net's TopMetal1 straps.
* lvs: the SRAMs are black boxes, the kit's own layouts.
* routing: the router's checker skips some LEF58_ENCLOSURE rules; the DRC
  deck checks them, and passed.
* corners: the extraction rules are nominal, and the corners scale their
  capacitance by 1.12 and 0.88, as our timing does.
* power: the activity comes from a simulation without cell delays, so glitch
  power is left out.
* constrained: ``rst_n`` is timed by its set_max_delay alone.

Function
--------

The locked testbench passes unchanged on the RTL and, in the sign-off
command's gate-level runs, on the synthesized and final netlists. ``make
lockstep`` runs every run of the bench on release 3.1's RTL beside release
3.0's, taken from commit adc7723, and compares every output port at every
clock edge from the first reset: all 11 runs equal, 2,878 to 141,915 cycles
each; both planted differences are caught (doc/verification.rst). The
equality holds in functional mode from a reset on. A scan phase loads each
layout's own chains, so the state after it is defined only after the next
reset (review rows P1 and P2). The gate checkers watch each of the 13 new
gates for an open edge in an idle cycle and compare its registers with an
ungated copy while its stage's valid flag is high.

Commands
--------

Release 3.1 is the tree of commit 0ca3839. It was built and signed off from
a fresh clone of that commit, beside the project's lock, with its build
folder a link to an empty folder, on 4 threads for the layout stages. In the
clone, in this order::

    make signoff
    signoff run signoff/contrail_bht.toml --release
    make views

``make signoff`` took 28 min 15 s and exited 0: SIGNOFF PASS with 30
checks, nothing open, every own check passed and every bad input caught,
the SRAM clock check's among them on release 3.0's layout rebuilt from
commit adc7723, and the lockstep equal to release 3.0 on all 11 runs. The
release run took 6 min 32 s and gave SIGNOFF PASS, and ``make views`` found
every view already built and exited 0. The clone's final DEF and GDS equal
run 37's byte for byte, and its ``rtl`` note left 213 compare points to
random cycles. Before it, a whole ``signoff run signoff/contrail_bht.toml
--record`` on run 37 wrote runs/signoff.csv (13 min 21 s, SIGNOFF PASS).
Our power with fill on the clone's workload run is 20.31 mW, and the metal
density with fill is 35.8% on Metal2 and 38.7% on Metal3.

What is open
------------

* The state and gain RAMs' clock arrives 0.127 ns after the registers' mean
  at the slow corner, and their reads are the class with the most endpoints
  under 0.3 ns.
* The tree's skew closes only after six balance rounds, which add about 300
  buffers and 1.06 mW by sign-off, and the builder's tree changes far with
  small changes of the placement (:doc:`clock_skew_3_1`).
* Sign-off's power figure is about 2.7 mW above ours with fill, since its
  power engine counts the flip-flops' clock energy about twice.
* The bench does not drive host writes that reach the preset registers while
  a read is in flight, nor tracked starts 1 to 4 cycles after a write that
  sets ``track_enable``; those cases are read from the RTL, as in release 3.0.

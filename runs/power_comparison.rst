Power with fill against sign-off
================================

Release 1.1 gives 25.30 mW of workload power by the sign-off command and
21.08 mW by our own power step with fill (``make power-fill``). Both read the
same layout of run 17 at the typical corner (1.20 V, 25 C) in mode func. Of
the 4.22 mW between them, sign-off has 4.56 mW more internal power in the
flip-flops and we have 0.38 mW more switching power from fill. The internal
power differs because the two power engines read the kit's state-dependent
internal power tables differently, not because of activity, corner or
parasitics. Our figure is the one that follows the Liberty's meaning.

How each side gets its figure
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - sign-off
     - own
   * - simulation
     - the design's own bench in Verilator on its flattened final netlist,
       with its own models of the clock gate and SRAMs, no cell delays
     - the same bench in the simulator on ``final.v`` with the kit's cell and
       SRAM models, no cell delays
   * - run and window
     - ``+test=workload +period_ns=7.14``, whole run, 19,936 cycles,
       0 to 142,344.826 ns
     - ``+test=workload +period_ns=7.14``, whole dump, 19,941 cycles,
       0 to 142,380.526 ns
   * - annotation
     - a toggle count per net (a value counts once time has moved on), set
       on every pin as user activity
     - the VCD read under ``contrail_bht_tb/dut``
   * - pins with activity of their own
     - 150,633 of 150,633 (``unannotated.txt`` empty)
     - 151,258 of 151,258
   * - clock pins ahead of the gates
     - their simulated rate, 2.80109e8 transitions/s
     - the SDC clock's rate, 2 / 7.14 ns = 2.80112e8 transitions/s
   * - clock nets behind the 88 gates
     - their simulated rates
     - their rates in the dump
   * - clocks in the power session
     - none (port loads and driving cells only)
     - ``clk`` at 7.14 ns, propagated
   * - Liberty
     - kit cells ``typ_1p20V_25C``, SRAMs from its own copies of the kit's
       views
     - kit cells and SRAMs ``typ_1p20V_25C``
   * - parasitics
     - its own extraction at the typical corner, without fill
     - our extraction of the filled layout, nominal
   * - glitches
     - not counted
     - not counted

The activity on the gated clocks agrees. Over the 88 gate outputs the mean
rate is 2.164e7 transitions/s in ours and 2.165e7 in sign-off's, and the sum
over all 5,971 pins of the gated trees (867 nets, 5,104 clock sinks) differs
by 0.03%. The largest differences are on the quietest gates, where the two
runs differ by one edge.

.. list-table::
   :header-rows: 1

   * - gate output (transitions/s)
     - own
     - sign-off
     - nets, sinks
   * - ``u_derotator.u_output_gate``
     - 2.745e8
     - 2.746e8
     - 7, 31
   * - ``u_pilot_tracker.u_clock_gate``
     - 2.708e8
     - 2.708e8
     - 53, 386
   * - ``u_correlator_array.u_clock_gate``
     - 4.833e7
     - 4.835e7
     - 44, 247
   * - ``u_angle_estimator.u_angle_gate``
     - 1.468e6
     - 1.475e6
     - 7, 38
   * - ``u_peak_search.u_peak_gate``
     - 4.987e5
     - 4.918e5
     - 17, 107
   * - ``u_record_output.g_entry[1].u_entry_gate``
     - 1.194e5 (17 edges)
     - 1.265e5 (18 edges)
     - 22, 149
   * - all 88 gates, mean
     - 2.164e7
     - 2.165e7
     - 867, 5,104

Power by group
--------------

We split both figures by instance into the same groups, with sign-off's own
lists of registers and clock cells. Figures are in mW.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - sign-off internal / switching / leakage / total
     - own internal / switching / leakage / total
     - internal, sign-off minus own
     - of it, the unconditioned groups
   * - sequential
     - 5,586
     - 12.916 / 1.443 / 0.004 / 14.363
     - 8.352 / 1.523 / 0.004 / 9.879
     - 4.564
     - 4.378
   * - clock gates
     - 88
     - 0.127 / 0.009 / 0.000 / 0.136
     - 0.111 / 0.010 / 0.000 / 0.121
     - 0.015
     - 0.016
   * - clock tree buffers
     - 1,026
     - 2.410 / 2.906 / 0.000 / 5.316
     - 2.415 / 3.056 / 0.000 / 5.472
     - -0.005
     - 0
   * - combinational
     - 106,886
     - 1.079 / 2.712 / 0.005 / 3.796
     - 1.054 / 2.856 / 0.005 / 3.914
     - 0.025
     - 0.019
   * - macros
     - 6
     - 1.684 / 0.002 / 0.001 / 1.688
     - 1.685 / 0.003 / 0.001 / 1.689
     - 0.000
     - 0
   * - total
     - 113,592
     - 18.216 / 7.073 / 0.010 / 25.300
     - 13.617 / 7.448 / 0.010 / 21.075
     - 4.599
     - 4.413

Our switching power is 0.375 mW higher, spread over the clock tree
(0.150 mW), the logic (0.144 mW) and the registers' outputs (0.080 mW), as
fill would move it. Sign-off's internal power is 4.599 mW higher, 4.564 mW
of it in the flip-flops. It falls on gated flip-flops (1.48 mW on 4,266) as
well as on ungated ones (3.08 mW on 1,320), so it does not come from the
gates.

Cause
-----

The kit's Liberty gives each flip-flop's clock pin one internal power group
for each of several states (``when``) and one group with no state, which
repeats values of the covered states. In Liberty the group with no state is
the default for the states that no ``when`` covers. Our power step weighs
each state's group by the probability of its state and the unconditioned
group by the share of time that no state covers. The sign-off command adds
the unconditioned group in full on top of the state groups.

The second stage of the reset synchronizer shows it alone: D, RESET_B and Q
stay high after reset, so its clock pin sits in the state ``D * RESET_B * Q``
throughout. From the typical Liberty, ``sg13g2_dfrbpq_1``, pin CLK::

    when : "(D * RESET_B * Q)";
      rise_power  "0.0110468, 0.0106605, ..."   (pJ, at 0.0186 and 0.0966 ns)
      fall_power  "0.021094, 0.020736, ..."
    (no when)
      rise_power  "0.0110468, 0.0106605, ..."
      fall_power  "0.0206634, 0.0203175, ..."

At the pin's slews (0.035 ns rising, 0.031 ns falling) the state group gives
16.00 fJ a transition and the unconditioned one 15.79 fJ. At 2.8011e8
transitions/s that is 4.482 uW for the state alone and 8.905 uW for both.
The two reports give::

    own       u_reset_synchronizer.stage2$_DFF_PN0_  sg13g2_dfrbpq_1  internal 4.482200e-06 W
    sign-off  u_reset_synchronizer.stage2$_DFF_PN0_  sg13g2_dfrbpq_1  internal 8.903503e-06 W

Over all flip-flops we computed, from the Liberty, our pin activities and our
slews, what the unconditioned groups add when they are counted in full rather
than for the uncovered share. It is 4.378 mW against the 4.564 mW between the
reports, and the ratio of the two is 1.001 at the median over 5,564
flip-flops. Had our step left the unconditioned group out altogether, the
fit would be far worse (median 0.638). The clock gates' GATE pins and the
select inputs of the multiplexers and inverted-input gates carry the same
kind of pair, and account for the small excess there.

A transient simulation of ``sg13g2_dfrbpq_1`` from the kit's transistor
netlist in ngspice (typical models, 25 C, 1.2 V, D and Q high, 0.044 ns clock
ramps) drew 7.49 fJ from VDD on each rising clock edge and 12.25 fJ on each
falling one. This schematic has no wiring, so it sets a floor. The state
group's 32.0 fJ a cycle is 1.6 times that floor, while the sign-off
reading's 63.6 fJ would be 3.2 times.

Which figure is right
---------------------

Ours. Both sides see the same activity, within 0.03% on the gated clocks and
0.001% on the ungated ones, use the same corner and leave glitches out.
Sign-off counts every flip-flop's clock energy about twice, which our figure
does not, and our extraction adds the fill that the layout has. The workload
power of release 1.1 is 21.08 mW with fill, and sign-off's 25.30 mW is an
upper estimate. The release's target (at most 26.0 mW by sign-off) is still
judged on sign-off's figure, and we did not change or wrap the sign-off
command.

Our scripts were not wrong, so no bad input was added. ``flow/power.tcl`` now
runs on 4 threads instead of 8, which does not move the figure.

What was run
------------

* ``make power-fill`` with ``BUILD=build/release_1_1``, a copy of release
  1.1's ``final.odb``, ``final.v`` and ``final.spef``, without rebuilding the
  layout. It took 37 s, gave the same dump and the same report byte for byte
  as the release run (21.075 mW, 151,258 of 151,258 pins), and the bad input
  ``tests/cases/power_unannotated`` failed its check as before.
* A session of our power step on the release's inputs that wrote every
  instance's power, every pin's activity and the input slews of every cell.
  The group split, the gated clock rates and the Liberty sums above come
  from these tables and from a count of the dump's changes for three nets.
  These scripts were not kept.
* The ngspice simulation of one flip-flop.
* We read the sign-off command's output of the release run: ``report.json``,
  its power script, command line, log, ``instances.tsv`` and
  ``unannotated.txt``, and the build, count and activity files of its
  workload run.

Not run or not found
--------------------

* The sign-off command was not run, and no session of it was rebuilt. That
  it adds the unconditioned group is read from its per-instance figures, not
  from its source.
* 0.19 mW of the flip-flops' internal difference (4%) is not explained by the
  unconditioned groups of the clock pins. It grows with the registers' output
  toggle rates. On release 1.2's layout (run 20) we ran our power step twice
  more with a run-time copy of the typical Liberty whose flip-flops' ``D``,
  ``SCD`` and ``SCE`` pins kept only their unconditioned groups, and then no
  internal power groups at all. The first gave our figure to the microwatt
  (8.352 mW of sequential internal power), the second 2.294 mW less. So those
  pins carry 2.29 mW in our figure, and a double count of their unconditioned
  groups would put 2.29 mW, not 0.19 mW, on top of it. The residual is not
  from the data pins, and we did not trace it further. The probe scripts were
  not kept.
* Both engines take the states of a ``when`` as independent pins' duties.
  A flip-flop's D and Q are not independent, so the state weights are
  themselves an estimate on both sides.
* The ngspice figure is from the schematic without wiring, so it supports
  our reading and does not measure the cell.

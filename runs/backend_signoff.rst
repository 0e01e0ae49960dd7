Sign-off of the routed block
============================

``make signoff`` removed ``build/flow``, synthesized, ran the flow to GDS with
the views and our timing figures, and then ran ``signoff run`` on the result
(run 8 of the run table). The whole target took 14 minutes: synthesis and the
flow to GDS about one, the sign-off command about 13, most of it DRC. The flow
itself runs in about 30 seconds from the netlist to GDS (placement 4 s, clock
tree 5 s, global route 3 s, detailed route 6 s, extraction 6 s).

Result
------

In the ``make signoff`` run every layout, timing, logic and deck check
passed, and the verdict was SIGNOFF FAIL only for the testbench::

    PASS  drc          3 of 3 items passed, 789 s
    PASS  lvs          11 of 11 items passed, 232 s
    FAIL  bench        0 of 1 items passed, 8 s
            fail run/test=workload: BENCH FAIL workload: 1 mismatches, after: MISMATCH
            cycle 8: cfg_tready low in the first cycle after reset
    SIGNOFF FAIL contrail_bht (not signed off): 22 passed; failed: bench, coverage,
      mutants, gatesim, power, ir, goals, record

The workload failed on the RTL itself, so bench, coverage, mutants and gate
simulation failed with it, power and drop could not run, and the goals lacked
the figures that the workload prints. ``runs/signoff.csv`` had no row yet.

A later whole run with ``--record`` on the same layout, in which the
testbench's workload passed, gave SIGNOFF PASS and wrote ``runs/signoff.csv``
(15 minutes, most of it DRC)::

    PASS  gatesim      16 of 16 items passed, 163 s
    PASS  power        3 of 3 items passed, 165 s
    PASS  ir           2 of 2 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 363 s
    PASS  drc          3 of 3 items passed, 883 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS contrail_bht: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A third whole run, with the GDS written again without a time stamp (the DEF
and netlist came out identical), compared the figures with that file::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults

A second ``make signoff`` from an empty ``build/flow`` then rebuilt the same
DEF and ended with exit 0 in 14.5 minutes: SIGNOFF PASS with 30 checks, our
timing summary passed, and the floorplan check and both checks' bad inputs
were caught.

Power on the workload is 33.0 mW (clock 7.7 mW, macros 1.7 mW), and the static
drop 0.08% (1.0 mV) with the grid fed where the chip's TopMetal2 pairs cross
the TopMetal1 straps. The bench reports a record latency of 61 cycles (bound
72), a pilot latency of 17 cycles (bound 21) and a pass-through latency of 2.

Figures
-------

Our figures come from the router's extraction with the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one; the sign-off command
extracts afresh with the kit's via resistances as well.

.. list-table::
   :header-rows: 1

   * - figure
     - ours, slow
     - ours, fast
     - sign-off
   * - setup WNS, func (ns)
     - 0.263
     - 2.300
     - 0.349 slow, 2.272 fast
   * - setup WNS, shift (ns)
     - 8.489
     - 10.438
     - 8.509 slow, 10.433 fast
   * - hold WNS, func and shift (ns)
     - 0.251
     - 0.074
     - 0.249 slow, 0.056 fast
   * - TNS setup and hold
     - 0
     - 0
     - 0
   * - NCO loop setup / hold slack (ns)
     - 0.429 / 0.479
     - 2.378 / 0.175
     - -
   * - insertion delay, min to max (ns)
     - 1.180 to 1.468
     - 0.486 to 0.596
     - 1.373 mean, slow
   * - skew over all registers (ns)
     - 0.288
     - 0.110
     - 0.151
   * - port registers from the mean (ns)
     - 0.078
     - 0.030
     - 0.075
   * - worst clock-tree slew (ns)
     - 0.164
     - 0.076
     - 0.058 at typical

Our skew runs from the earliest early arrival to the latest late one, 5%
derates included, so it reads wider than the sign-off figure. The constraints
set no slew limit on clock paths, so the slew is reported and not judged.

The layout: core 1,842.72 x 1,228.50 um (aspect 1.500), die 1,852.32 x
1,236.06 um, 48,322 cells of 766,348 um2 without fill, 58.8% utilization with
the macros, 2.70 m of signal wire and 352,448 vias. The router left no
violation and no antenna violation. Global routing ended 14 gcell edges and 16
tracks over the adjusted capacity, none short of tracks
(record *Global route overflow*).

Not run
-------

No ECO stage was needed, since no layout check failed. The kit's stricter
antenna deck was not run, nor the density rules of the DRC deck, which the
sign-off run left out (``note: density was not checked``); the layout has no
metal fill.

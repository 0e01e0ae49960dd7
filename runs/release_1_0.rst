Release 1.0
===========

Release 1.0 is the tree of commit 34ff4a1. It was built and signed off from a
fresh clone of that commit, with its build folder a link to an empty folder,
on 8 threads for the layout stages. The layout is the same as run 15's: every
figure of the sign-off report is equal, and only a run time differs.

Commands
--------

In the clone, in this order::

    make signoff
    signoff run signoff/contrail_bht.toml --release
    make views

``make signoff`` took 25 min 49 s and exited 0, the release run 5 min 34 s
and exited 0. ``make views`` found every view already built by ``make
signoff`` and exited 0.

Sign-off
--------

``make signoff``::

    PASS  slack        36 of 36 items passed, 48 s
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release``::

    PASS  coverage     3 of 3 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 196 s
    PASS  drc          3 of 3 items passed, 329 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... die_area_um2=2.2896e+06 ... power_mw=32.291 period_ns=7.14 setup_slack_ns=0.32176 hold_slack_ns=0.041799 ...
    SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and no pending list exists. At a release the mutant check
counts the design's own bench alone: 27 of 30 caught (90%, bar 85%) and 19
of 20 in control logic (95%, bar 70%). The three mutants that only the extra
bench's bound checkers catch (correlator_array.sv:137 and 62, predictor.sv:173)
survive there, as does the proven term pilot_tracker.sv:408. Coverage by the
design's own bench is 99.9% of lines and 99.2% of branches.

Own checks
----------

All ran in ``make signoff`` and passed, and each bad input failed its check::

    func   slow     0.155     0.000    0.234     0.000    1.492    0.095   0.054    0.164    0.568
    func   fast     2.289     0.000    0.068     0.000    0.655    0.073   0.046    0.080    2.430
    PASS view constraints: 4 cases within 0.001 ns
    PASS liberty views: 2 corners within 5.0 ps
    PASS topmetal2: closest wide lines 6.00 um apart over a 2052.3 um run (at least 5.0 um needed), y 37.00-47.00 and 53.00-63.00 um
    PASS antenna: no marker, 31 rules run
    PASS density: every layer of the block within its range, no marker of the block's rules
    PASS four-state reset check: no control output unknown in 9552 cycles after the release
    PASS scan shift: 8 chains, 1470 shifts, every pattern bit seen at its scan output
    PASS gate latencies on the final netlist: pilot 17 cycles (bound 21), pass-through 2 cycles, 4 runs

The floorplan check passed all 17 of its items, and the checkers' reset test
failed on both bad copies of the RTL.

Views
-----

``build/flow/views`` holds ``contrail_bht.gds`` (filled), ``contrail_bht.lef``,
``contrail_bht.v``, ``contrail_bht_slow.lib`` and ``contrail_bht_fast.lib``,
``contrail_bht_slow.spef`` and ``contrail_bht_fast.spef`` (filled layout),
``contrail_bht_func_slow.sdc``, ``contrail_bht_func_fast.sdc``,
``contrail_bht_shift_slow.sdc``, ``contrail_bht_shift_fast.sdc`` and
``sb_pin_order.csv``. The two ``*_undriven.sdc`` files beside them are the
inputs of the Liberty views and are not delivered.

Not run
-------

* The kit's extra DRC rules: the release run leaves them out for a block of
  over 10,000 cells. The sign-off run of run 15 ran them on the same layout
  (``drc`` 3 of 3 passed, 823 s).
* The sign-off command's density rules, which fail on TopMetal2 alone, the
  chip's layer. ``make density`` ran the kit's density deck instead.
* Timing with fill by the sign-off command, whose extraction does not see
  fill. Our own extraction and timing give the filled figures above.
* Power with fill. The sign-off power figure is that of the unfilled
  extraction.
* The scan trace and shift simulation ran on the placed netlist, not the
  final one.

Later commits that change only documents say so in their messages.

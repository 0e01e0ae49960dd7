Release 1.2
===========

Release 1.2 is the tree of commit db0061f. It settles dwell starts that come
1 to 5 cycles after a tracked dwell start (short dwells) and tracked starts
while the next entry's words are still being read, 6 to 9 cycles after one
(stale starts), both in the specification's Dwell boundaries, and makes the
change in metal only, on release 1.1's layout (run 17), from eleven of its
spare cells (specification, Short dwells in metal). Its layout is run 20. It
was built and signed off from a fresh clone of that commit, beside the
project's lock, with its build folder a link to an empty folder, on 8
threads for the layout stages. The clone's history holds release 1.1's commit
7c2382f, from which ``make`` rebuilt release 1.1's final database byte for
byte.

An earlier tree of release 1.2, commit a606a2e (run 19), had the short-dwell
change alone, from six spares, and left the stale starts open (review row S2).
It was signed off in the same way, with SIGNOFF PASS from ``make signoff`` and
the release run, and is replaced by commit db0061f. Its figures are kept in
the before-and-after table below where they differ.

Commands
--------

In the clone, in this order::

    make signoff
    signoff run signoff/contrail_bht.toml --release
    make views

``make signoff`` took 29 min 9 s and exited 0, the release run 5 min 20 s and
exited 0. ``make views`` found every view already built by ``make signoff``
and exited 0.

Sign-off
--------

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  frozen       5 of 5 items passed, 126 s
    PASS  gatesim      22 of 22 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 189 s
    PASS  rtl          7 of 7 items passed, 358 s
    PASS  drc          3 of 3 items passed, 895 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS contrail_bht: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 121 s
    PASS  drc          3 of 3 items passed, 305 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... die_area_um2=2.1924e+06 ... power_mw=25.301 period_ns=7.14 setup_slack_ns=0.3563 hold_slack_ns=0.065646 ...
    SIGNOFF PASS contrail_bht: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open, and no pending list exists. The frozen check compared the
final DEF with release 1.1's rebuilt one: base layers, clock tree, pins, pin
order and outline unchanged, 0 cells added, removed, resized or moved, 41 nets
rerouted. The record check compared the main figures with runs/signoff.csv,
which still holds run 17's, and found each within 2%, so the file was not
recorded again. At a release the mutant check counts the design's own bench
alone: 28 of 30 caught (93.3%, bar 85%) and 19 of 20 in control logic (95%,
bar 70%). The control survivor of the release run, predictor.sv:191
(``track_start`` stuck at 1 in the predictor's gate enable), keeps the gate
open and is caught by the gate checkers of the extra bench, which a release
does not count. The second draw (``--seed 2``, run on the same RTL in the
working tree) caught 28 of 30 and 20 of 20, by the own bench 90.0% and 100%,
with survivors angle_estimator.sv:201 and pilot_tracker.sv:429. Coverage by
the design's own bench is 99.9% of lines and 99.5% of branches.

Notes of the sign-off command
-----------------------------

* equiv and rtl: compared with ``scan_en`` and ``scan_mode`` low, scan
  outputs not compared. Scan is checked by our scan trace and shift
  simulation on the final netlist and by the test enable check, which passed.
* rtl: 217 of 18,749 compare points (``u_derotator.u_complex_multiplier``)
  rest on 20,000 random cycles. Our equivalence check of the final netlist
  against the RTL, in ``make signoff``, proved every point (EQUIVALENT,
  exit 0).
* mutants: survivors register_bank.sv:119 and pilot_tracker.sv:454, both
  proved to change no port by ``make mutant-proofs`` (SymbiYosys on Z3), which
  passed in ``make signoff``. Five mutants of the whole draw and one of the
  control draw were set aside by the command's own rule and redrawn.
* crossings: mode shift was not searched, and Gray coding, pulse widths and
  data stability are left to the bench. Its two crossings are the
  asynchronous reset into the two stages of the reset synchronizer, which the
  bench's reset runs and the four-state reset check cover. Nothing more was
  done.
* corners: the kit's extraction rules are nominal, scaled by 1.12 and 0.88.
  Our own extraction uses the same scaling (``CAPACITANCE_SCALE`` in the
  Makefile).
* constrained: ``rst_n`` is timed by its maximum delay alone, as the
  specification's constraints intend.
* power: activity from a run without cell delays, so glitch power is left
  out. Its figure counts the flip-flops' stateless internal power tables on
  top of the state tables (runs/power_comparison.rst); our 21.08 mW with fill
  is the better figure, and both are unchanged from release 1.1 (25.301 and
  21.076 mW against 25.300 and 21.075 mW).
* routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets
  with a non-default rule were held to the LEF's spacing. The kit's DRC deck
  passed on the GDS.
* ir: static, with ideal supplies at the chip's TopMetal2 crossings.
* lvs and drc: the SRAM macros are black boxes, and density was not checked
  by the command. ``make density`` ran the kit's density deck on the filled
  GDS and passed on every layer of the block.

Own checks
----------

Every own check in ``make signoff`` passed, and each bad input was caught:
timing of func, shift and capture at both corners with both transition limits
(worst 0.175 and 1.604 ns against 0.23 and 1.75 ns), power with fill, the
views checks in both modes, floorplan, TopMetal2, strict antennas, fill,
density, the metal-only layers and spares, the four-state reset check, scan
trace and shift on the final netlist, the bound checkers, the bench's bad
inputs, the mutant proofs, the test enable of every clock gate on the final
netlist, equivalence of the final netlist with the RTL, and the gate-level
latencies (pilot 17 cycles, pass-through 2, four runs). The final DEF and GDS
of the clone equal run 20's byte for byte. ``make ci`` passed from a fresh
clone of commit db0061f with an empty HOME (10 passed, 0 failed, 174 s).

What is not run, or open
------------------------

* ``make mutant-equivalence`` is no part of ``make ci`` or ``make signoff``:
  the equivalence checker gives no answer on mutant pilot_tracker.sv:454
  after 41 minutes, so it fails as it stands.
* ``read_stage3``, the new register, is a spare flip-flop on no scan chain,
  so scan cannot test the faults at its pins.
* Host writes that reach the preset registers while a read is in flight are
  not driven by the bench (doc/verification.rst, readings).
* The clock spread of release 1.1 and review row 11 lie in the base layers
  and stay open.

The test that failed
--------------------

The bench's new run ``short_dwells`` drives tracked dwell starts 1 to 5 cycles
apart, chains of three and four such starts, short dwells whose start comes
while the update of the dwell before is still in the predictor's pipeline,
host writes during a short dwell and restarts cut by a reset, between full
dwells of six plan entries with distinct words, and checks every entry's
update at its next visit against the model. On release 1.1's RTL the sign-off
command's bench check gives::

    FAIL  bench        11 of 12 items passed, 8 s
            fail run/test=short_dwells: BENCH FAIL short_dwells: too many mismatches, stopping,
            after: MISMATCH cycle 23580: smp_out sample 2: expected I 274 Q -224 tuser 0, got I 85 Q 343 tuser 0

Entry 1's tracked dwell started at cycle 21,232 and was still searching when
entry 2's tracked start at cycle 21,248 aborted it, and entry 2 restarted one
cycle later. The predictor took entry 1's aborted estimate while entry 1's
update pipeline still held the previous dwell, overwrote its one entry index,
and wrote entry 1's update to entry 2, where entry 2's restart later replaced
it. Entry 1 kept its old state, which shows at sample 2 of its next visit (the
NCO preset), 8,000 cycles later. With the predictor's change the run passes,
and so do the eight runs of release 1.1, in the design's own bench and in the
extra bench with its checkers. Each half of the change alone fails the run:
without the dropped estimate at cycle 23,580 as above, without the carried
cancel at cycle 30,867 (a host write during a short dwell).

The second failing test is ``stale_dwells``. It drives tracked starts 6, 7, 8
and 9 cycles after a normal start, after a restart and after another stale
start, restarts of stale starts before and after the read in flight has
landed, and host state writes to the stale entry, between full dwells that
visit all six entries after each case. On the first tree of release 1.2
(commit a606a2e) it fails::

    MISMATCH cycle 8451: smp_out sample 2: expected I 93 Q 488 tuser 0, got I -485 Q -109 tuser 0
    BENCH FAIL stale_dwells: too many mismatches, stopping

The stale start at cycle 4,257, 6 cycles after entry 0's start, took entry 1's
index with entry 0's words and locked, and that predictor wrote its update,
made from entry 0's state (it carries entry 0's rate field), to entry 1.
Entry 1's next visit shows it at sample 2 of its NCO preset. With the
stale-start term the run passes (141,916 cycles), and a copy of the RTL whose
in-flight span ends a cycle early fails it at cycle 23,132.

Changes to the tests
--------------------

* ``stale_dwells`` and ``order_free_gain`` are new. The model cancels a
  stale start's write-back, and a restart keeps the cancel. The bench
  follows the preset registers across restarts, so a stale start after a
  restart and a restart of a stale start, before or after the read in flight
  has landed, are run and checked rather than reported as stimulus faults.
  ``order_free_gain`` places a gain write to the next entry in the cycle
  before its tracked start and restarts the entry 2 to 5 cycles later; it
  catches the mutant ``shadow_stale`` stuck at 0, which the cancel had hidden
  from the other runs.
* ``short_dwells`` and ``review_predictor`` change where their stale starts
  are now cancelled: ``short_dwells`` runs 36,369 cycles instead of 36,461,
  since the next visit's window start follows the entry that is no longer
  written, and the extra bench counts other idle cycles of the gates.
* ``short_dwells`` is new in release 1.2. The model drops a short dwell's update and
  restarts the same entry, and reports a dwell start within 16 cycles of a
  write that sets ``track_enable`` as a stimulus fault, as the order is free
  there.
* The extra bench's checkers of ``u_pipeline_gate``, ``u_dwell_gate`` and
  ``u_rate_gate`` count only the estimates that the predictor takes, as the
  specification's gate table now says.
* ``config_errors`` also sends data words whose command field reads
  READ_HISTORY, as register data and inside a packet of an unknown command,
  once the history holds records, and checks that no readback follows
  (mutant config_parser.sv:150).
* ``reset`` writes every register away from its reset value before a reset
  and then uses each word at the ports against the model (an untracked
  dwell's NCO words, a lock for THRESHOLD, the next entry for PLAN_LENGTH).
* ``backpressure`` also makes one handshake in each cycle around a push into
  a FIFO that holds one to three records (mutant record_output.sv:126).
* ``make bench-cases`` runs the design's own bench on three patched copies of
  the RTL, each of which must fail the run that its file names, and ``make
  mutant-proofs`` proves three survivors with SymbiYosys and fails three
  patched copies. Both run in ``make ci`` and ``make signoff``.
* Every other run and check of release 1.1 is unchanged.

The change in metal
-------------------

``make`` rebuilds release 1.1's final database from commit 7c2382f (byte for
byte run 17's DEF, netlist and GDS), and the ECO stage (``eco/``) wires eleven
spares of region ``c3_r2`` into the predictor as the specification's table
gives: two ``mux2`` for ``estimate_taken``, a ``nor2`` and an ``inv`` for the
pipeline gate's own enable, and for ``current_cancel``'s next state an
``a21oi`` for the carried cancel, a spare flip-flop for ``read_stage3`` (on
its own clock leaf, with the predictor's reset), a ``nor2`` and an ``o21ai``
for the four read stages, an ``a21oi`` and an ``inv`` for the AND with
``tracked_start`` and a ``nand2`` that joins them. Only the 35 nets whose pins
change lose their wiring. The router, held to them, moved 6 neighbouring nets
to make way and reworked the Metal1 loops that release 1.1 left at 15 input
diodes. Those 15 nets get their release 1.1 wiring back, and a last check
finds no other net that differs from release 1.1. The sign-off command's
frozen check passes with 0 cells added, removed, resized or moved and 41 nets
rerouted.

A first try rebuilt the final database from the spliced DEF. It extracted the
clock wires slower than the database that the DEF was written from (own clock
skew 0.255 against 0.201 ns, hold at the fast corner +0.056 against +0.094 ns),
also on release 1.1's unchanged layout read back the same way. The stage now
keeps the database throughout, and every own figure equals run 17's.

``make check-metal-only`` compares the two final GDS files layer by layer,
fill included: Metal1 to Metal5, their fill and Via1 to Via4 change, and the
other 28 of the 42 layers in the files are unchanged. The GDS before its
front-end fill fails the same comparison, and release 1.1's netlist fails the
count of eleven spares in use. The integration notes give the table by layer and
the spares by region.

The new paths, own timing with fill:

.. list-table::
   :header-rows: 1

   * - end point
     - setup, slow (ns)
     - hold, fast (ns)
   * - enable of ``u_pipeline_gate``
     - +2.16
     - +0.56
   * - ``s1_valid``
     - +2.52
     - +0.45
   * - ``pipeline_cancel``
     - +2.24
     - +0.30
   * - ``current_cancel``
     - +3.34
     - +0.31
   * - ``read_stage3`` (``spare_c3_r2_sdfrbpq_0``)
     - +5.69
     - +0.23

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 17)
     - release 1.2, first tree (run 19)
     - release 1.2 (run 20)
   * - tracked dwell starts 1 to 5 cycles apart
     - outside the specification; ``short_dwells`` fails
     - specified; ``short_dwells`` passes
     - specified; ``short_dwells`` passes
   * - tracked starts 6 to 9 cycles apart (stale starts)
     - update made from the earlier entry's words written to the stale start's entry
     - as release 1.1; ``stale_dwells`` fails
     - write-back cancelled; ``stale_dwells`` passes
   * - logic cells at synthesis (this RTL)
     - 34,474
     - 34,458
     - 34,559 (the layout keeps release 1.1's cells)
   * - final cell area, without fill (um2)
     - 715,235
     - 715,235
     - 715,235
   * - spare cells used / left
     - 0 / 270
     - 6 / 264
     - 11 / 259
   * - nets routed again
     -
     - 20
     - 41
   * - setup, func slow, sign-off / own with fill (ns)
     - +0.357 / +0.142
     - +0.356 / +0.142
     - +0.356 / +0.142
   * - setup, shift slow, sign-off (ns)
     - +8.417
     - +8.416
     - +8.416
   * - hold, fast, sign-off / own with fill (ns)
     - +0.065 / +0.094
     - +0.065 / +0.094
     - +0.066 / +0.094
   * - NCO loop setup, slow / fast (ns, own with fill)
     - +0.323 / +2.314
     - +0.323 / +2.314
     - +0.323 / +2.314
   * - NCO loop hold, slow / fast (ns, own with fill)
     - +0.395 / +0.137
     - +0.395 / +0.137
     - +0.395 / +0.137
   * - scan capture, setup / hold / recovery / removal (ns, own, worst corner)
     - +4.403 / +0.094 / +4.403 / +0.407
     - +4.403 / +0.094 / +4.403 / +0.407
     - +4.403 / +0.094 / +4.403 / +0.407
   * - clock insertion, slow (ns, sign-off mean / own latest)
     - 1.590 / 1.784
     - 1.590 / 1.784
     - 1.590 / 1.784
   * - clock skew, slow (ns, sign-off / own)
     - 0.231 / 0.201
     - 0.232 / 0.201
     - 0.232 / 0.201
   * - port skew (ns, sign-off)
     - 0.069
     - 0.070
     - 0.070
   * - worst clock / data transition, slow (ns, own with fill)
     - 0.174 / 1.604, no limit set
     - 0.175 / 1.604, limits 0.23 / 1.75
     - 0.175 / 1.604, limits 0.23 / 1.75
   * - workload power, sign-off / own with fill (mW)
     - 25.30 / 21.08
     - 25.30 / 21.08
     - 25.30 / 21.08
   * - static drop, VDD (%)
     - 0.083
     - 0.083
     - 0.083
   * - record, pilot and pass-through latency (cycles)
     - 61, 17, 2
     - 61, 17, 2
     - 61, 17, 2
   * - DRC, LVS, antennas, density with fill
     - clean
     - clean
     - clean
   * - scan trace, shift simulation, test enable on the final netlist
     - pass
     - pass
     - pass (``read_stage3`` on no chain)
   * - die (um)
     - 1,812.48 x 1,209.60
     - 1,812.48 x 1,209.60
     - 1,812.48 x 1,209.60

The new wires couple to their neighbours, clock wires among them, so a few
figures move by about a picosecond. By sign-off, on its extraction without
fill, run 19 had the clock skew 0.2311 to 0.2316 ns against release 1.1 and
the port skew 0.0694 to 0.0695 ns, with setup and hold 0.2 and 0.1 ps lower.
Run 20 gives a clock skew of 0.2315 ns, a port skew of 0.0697 ns, setup
+0.3563 ns (run 19: +0.3565) and hold +0.0656 ns (run 19: +0.0645), where the
worst hold path's wires moved. Our worst clock slew with fill reads 0.175 ns
against 0.174 ns. Every other own figure is release 1.1's to the picosecond.

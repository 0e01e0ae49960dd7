Release 1.2
===========

Release 1.2 settles dwell starts that come 1 to 5 cycles after a tracked dwell
start (specification, Dwell boundaries) and makes the change in metal only, on
release 1.1's layout (run 17), from six of its spare cells (specification,
Short dwells in metal). Its layout is run 19.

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

Changes to the tests
--------------------

* ``short_dwells`` is new. The model drops a short dwell's update and
  restarts the same entry, and reports a dwell start within 16 cycles of a
  write that sets ``track_enable`` as a stimulus fault, as the order is free
  there.
* The extra bench's checkers of ``u_pipeline_gate``, ``u_dwell_gate`` and
  ``u_rate_gate`` count only the estimates that the predictor takes, as the
  specification's gate table now says.
* Every other run and check of release 1.1 is unchanged.

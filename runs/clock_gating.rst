Clock gating of the holding registers
=====================================

Release 1.0 synthesized to 39,931 logic cells, of which 5,619 were registers.
Synthesis mapped 2,360 of those registers as a flip-flop with an enable, that
is a plain flip-flop behind a hold multiplexer, because the kit's flip-flops
have no enable pin. The five unit gates of release 1.0 cut clock power but
removed no multiplexer, since the registers behind them still held their value
under a condition of their own.

Gates by synthesis or in the RTL
--------------------------------

We first let synthesis gate the release RTL by itself, with the kit's gate
``sg13g2_slgcp_1`` and a least group of 4 bits. The tool's log lines are in
tools/excerpts/clock_gating_trial.txt.

.. list-table::
   :header-rows: 1

   * - synthesis of the release 1.0 RTL
     - gates added
     - bits gated
     - logic cells
   * - release 1.0
     - 0
     - 0
     - 39,931
   * - synthesis gating, groups of 4 bits or more
     - 49
     - 238
     - 39,876
   * - synthesis gating, groups of 8 bits or more
     - 31
     - 238
     - 39,669

It gated only registers outside the five gated units (the dwell words, the
sample count and the NCO rate word), in sets of about five bits, and left
every register behind a unit gate with its multiplexer. We therefore put the
gates into the RTL through the ``clock_gate`` wrapper, one gate for each
group of 8 bits or more with a common load condition, and wrote each group's
registers without a hold branch. The specification lists the groups, their
enables and their idle cycles (Clock gating, in the specification).

RTL changes
-----------

Each unit was changed and checked on its own against the locked testbench,
the four-state reset check and the mutant draw, then merged. Synthesis of the
whole design moves by up to about 300 cells when any unit changes, so the
figures below are the whole design's count on each unit's branch, against the
release's 39,931.

.. list-table::
   :header-rows: 1

   * - units
     - gates added
     - structure cuts
     - logic cells
   * - sample input, NCO, derotator, complex multiplier, pilot tracker
     - 7
     - three real products instead of four in the complex multiplier, and its
       sum stage keeps only the 12 result bits and the rounding bit
     - 39,471
   * - correlator array, peak search, angle estimator, SOSF reference,
       differential combiner
     - 43
     - each offset accumulates its chips already turned back, so the turn after
       the dump mux goes; three products instead of four in the differential
       combiner; the frequency residual ``round(z_D * 19418, 20)`` built over
       the eight cycles before the estimate, one radix-4 digit a cycle
     - 38,522
   * - predictor
     - 10
     - one multiplier by the revisit gap for both the rate step and the phase
       advance; the write-back takes the rate from the dwell words; the
       rounded frequency residual in 20 bits, the width that the specification's
       estimate can reach
     - 38,865
   * - record output, history port, configuration parser, register bank
     - 23
     - none
     - 38,708

Merged (commit 49b7295) the design gave 35,242 logic cells, 5,550 registers
and 566,274 um2 of cells, and 113 registers with a hold multiplexer (58 of
them bits of the two NCO accumulators, which are never gated). Synthesis at
high effort on the same RTL (commit f9ed8ad) gave 34,474 logic cells and
561,202 um2, with the clock still met by the synthesis estimate, by 0.005 ns
against 0.11 ns at the default effort. We kept the high effort. The count is
7.7% above the first plan's 32,000, so the specification's planned size is
32,000 again (Sizing parameter, in the specification).

The predictor alone went from 6,017 to 4,845 logic cells and the correlator
array from 9,281 to 8,963 (about 280 cells an offset). Of the correlator's
cells about 34 an offset clear the accumulators at each segment start, and we
found no cheaper exact form. The four multipliers of the predictor take about
2,100 of its cells.

Not done
--------

* Keeping one broadcast register copy for every 16 offsets instead of every 8
  would save about 117 cells, but doubles the fanout of those registers. It is
  not done.
* The predictor's timing error could be held in fewer bits (about 50 cells),
  but that rests on the correlator's offset range, so it is not done.
* The history read bus multiplexer stays, as the specification gives one shared
  read bus.

Verification
============

We verify ``contrail_bht`` with one self-checking top-level testbench,
``contrail_bht_tb``, scoreboarded by a reference model. Both are written from
the specification and the interface document, and neither looks inside the
design: the bench drives and reads the ports of the instance ``dut`` only.

The model is the package ``contrail_bht_model_pkg``
(model/contrail_bht_model_pkg.sv). It is a cycle model driven with the inputs
that the bench applies in each cycle, including the cycles in which a
configuration word or a record was handed over. From these it predicts the
derotated sample of every valid input sample, the sequence of dwell records
and the sequence of readback records. It computes the sine table, the SOSF
chips, the correlation over K offsets and ten segments, the differential
combination, the peak search, both CORDIC engines, the pilot tracker, the
predictor, the register bank, the packet parser and the history from the
specification's formulas, bit for bit. K is a constant of the package and must
be kept equal to ``NUM_OFFSETS`` (32 at present). Record timing is not modelled
to the cycle. The bench measures it against the bound instead.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs it once for each
``+test`` entry of design.json::

    signoff run signoff/contrail_bht.toml --only lock,design,bench

A single run can be repeated from the command line that the sign-off log
keeps beside each run. Every run prints ``BENCH PASS`` as its last line when
all checks passed, and ``BENCH FAIL`` with the reason otherwise. A failing
check prints ``MISMATCH cycle N:`` with what was expected and what came out.
These plusargs help with a diagnosis:

.. list-table::
   :header-rows: 1

   * - plusarg
     - effect
   * - ``+test=NAME``
     - selects the run (default ``workload``)
   * - ``+mismatches=N``
     - stops after N mismatches (default 25)
   * - ``+trace_first=A +trace_last=B``
     - prints every port and the model's NCO words in cycles A to B

The stimulus comes from the bench's own random generator, seeded from the run's
name, so a run draws the same stimulus in every simulator.

Checks in every cycle
---------------------

* ``smp_out_tvalid`` is high exactly six cycles after each valid input sample
  and low otherwise. ``smp_out_tdata`` and ``smp_out_tuser`` equal the model's
  sample, and hold their value in every cycle without a sample.
* ``sb_out`` equals ``sb_in`` of two cycles earlier in every cycle from the
  third on, reset included. The bench finds the delay that matches and reports
  it as the pass-through latency.
* ``rec_tdata`` holds while ``rec_tvalid`` is high and ``rec_tready`` low, and
  in every cycle without a record. At each handshake the record equals the
  model's next dwell record or next readback record, as its type bit says
  (or its aborted form after a late dwell start, see the readings below).
* ``cfg_tready``, ``rec_tvalid`` and ``smp_out_tvalid`` are low, and the data
  outputs are 0, from the cycle ``rst_n`` falls to the second cycle after it
  rises. In the next cycle ``cfg_tready`` is high.
* No output is unknown once reset has been applied (four-state simulators).
* A READ_HISTORY header that arrives while a readback runs is held with at
  most one more word taken.
* A watchdog ends a run that passes 400,000 cycles, and every wait for a word
  or a record has its own limit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - run
     - what it checks
     - design review rows
   * - ``workload``
     - Six tracked dwells with pilot formats 7 and 6, SOSF at offsets 0, K-1
       and others, noise, carrier phase and frequency offsets, gaps between
       dwells only, an untracked dwell on a rate word of 1,000, soft bits in
       every cycle, ``rec_tready`` high. Prints the bench figures.
     - 3, 18
   * - ``reset``
     - Reset at the minimum length of 4 cycles from a random start, in the
       middle of a window, in each word of a packet, with records held by
       ``rec_tready``, during a readback and with a pilot correction in flight,
       and once at 7 cycles. A sample with a dwell start and a configuration word
       in the first cycle after each release. Samples before any dwell start.
       Tracking, counts, FIFO, history fill and parser cleared, plan RAMs kept.
     -
   * - ``config_errors``
     - Every malformed-packet outcome of the interface document (unknown
       command, unsuitable length, register index above 5 including a 16-bit
       index, ``cfg_tlast`` early and missing) and the error count in the next
       records up to saturation.
     -
   * - ``backpressure``
     - Seven and then 23 records against a FIFO of four with ``rec_tready``
       low, dropped records, lost flag and saturating lost count, random
       ``rec_tready`` with the hold rule.
     - 21
   * - ``readback``
     - Readback against the dwell records, skipped addresses, wrap of the
       address, READ_HISTORY packets while a readback runs, a readback issued
       60 cycles before to 80 cycles after the SOSF end of a dwell with its
       SOSF at offset 0 (record latency checked), the history after 266
       records. Prints ``record_latency_cycles``.
     - 3
   * - ``review_correlator``
     - Two dwells after reset with SOSF at offsets 10 and 30; gaps of 1 and 100
       cycles inside the window with SOSF at 0 and K-1; gaps of 1 to 3 cycles
       every 37 samples through a window with SOSF at K-1 and K/2; searches
       aborted in segments 0, 5 and 9 followed by a clean window; unlocked
       windows followed by a dwell start in each cycle from the window's last
       sample to K + 44 after it, then a readback of their records; the lock
       threshold at M and M - 1; full-scale SOSF.
     - 1, 8, 16, 20
   * - ``review_predictor``
     - Dwell start in the first cycle after reset with tracking off; rate words
       of about 1,000 and at both limits; phase steps across sine table
       addresses with gaps; register words written between samples 1 and 2;
       dwell starts with a large Doppler step; host writes to the entry in
       flight from 12 cycles before to 12 cycles after its record; host writes
       to the next entry (also just after a dwell start and 20 cycles before its
       dwell); a gain write to the current entry; ``track_enable`` cleared
       mid-dwell; a 256-entry plan with distinct words, each format locked once;
       tracked dwells whose sample 1 follows the dwell start by 1, 9, 24 and 40
       cycles, when the next entry's preset has been read.
     - 2, 7, 9, 10, 18, 19
   * - ``review_pilot``
     - Carrier phase 0, 90, 180 and 270 degrees in the phase residual; a dwell
       start in each of the cycles 1 to 12 after a pilot field; a gap in each
       cycle of the pilot loop, the landing cycle included; every pilot format
       over two fields with an 18 degree phase error, so that each correction
       changes the output, and a one-cycle gap before every on-time sample of
       the second field.
     - 4, 6, 17

Stimulus
--------

Each dwell is a stream of symbols at two samples a symbol. The SOSF occupies
symbols 0 to 269 from a chosen offset in the search window, with the chips of
the dwell's SOSF index, and each symbol is
``(1 - 2b) * j^(s mod 2) * exp(j * pi / 4)``. Pilot fields of the dwell's format
sit at the positions of the specification, with the symbol ``exp(j * pi / 4)``.
Every other symbol is a random QPSK symbol. The on-time sample carries the
symbol and the second sample the mean of the symbol and the next one, so the
on-time offset wins the peak search. The bench then applies a carrier phase, a
frequency offset and optional Gaussian noise, rounds to 10 bits and saturates.

Where a case needs the peak at a given offset, a lock, or a pilot correction,
the bench also checks the model's result for it. These checks fail on a
stimulus that does not do what the case intends, not on the design.

Figures
-------

The ``workload`` run prints the figures that sign-off reads.

.. list-table::
   :header-rows: 1

   * - figure
     - how it is measured
     - bound
   * - ``offsets``
     - K of the model package
     - 32 to 54
   * - ``sample_rate``
     - output samples over cycles, inside the six tracked dwells (shifted by
       the six-cycle latency), where ``smp_in_tvalid`` is high in every cycle
     - at least 1.0
   * - ``record_latency_cycles``
     - worst cycle count from the second sample of SOSF symbol 269 to the
       record's handshake, over dwells with ``rec_tready`` high and no gap in
       the window
     - K + 40
   * - ``pilot_latency_cycles``
     - worst cycle count from the second sample of the last pilot symbol to
       the output of the first sample derotated with the corrected phase, over
       corrections that change that sample and have no gap in the loop
     - 21
   * - ``passthrough_latency_cycles``
     - the delay at which ``sb_out`` matched ``sb_in`` (every cycle must match
       at two)
     - exactly 2

The ``readback`` run also prints ``record_latency_cycles``, measured with
readbacks running across the SOSF end. The bench fails a run in which a
figure misses its bound.

Readings of the specification
-----------------------------

The model takes these readings where the documents leave a choice open or
where an exact cycle is left to the design. The bench keeps its stimulus clear
of the cases where the cycle would matter, or accepts each outcome that the
documents allow.

* A tracked dwell that ends before its window is complete gives an aborted
  record, also when it ends before sample ``W``.
* The model forms a record in the cycle of the window's last sample, and
  applies a register write in the cycle of its handshake. The bench leaves at
  least 20 cycles between a register write and its first use, keeps
  ``THRESHOLD`` writes and ``rec_tready`` changes out of the K + 40 cycles
  after a window, and keeps every dwell at 16 valid samples or more (the model
  reports a shorter one as a stimulus fault).
* A dwell start within K + 40 cycles after the last sample of a window may
  find the back end still at work, and the specification leaves that cycle to
  the design. The record of such a window may therefore come out as the model
  formed it or as an aborted record (bit 17 set, bits 16, 18 and 28 to 126
  cleared), and the bench accepts either. It then requires the history to hold
  the form that was sent. After K + 40 cycles the record bound has passed, so
  only the formed record is accepted. A locked window would also change the
  predictor's update and the pilot tracker, so the bench fails a dwell start
  in this span after a locked window as a stimulus fault.
* An untracked dwell loads the register words ``NCO_PHASE``,
  ``NCO_FREQUENCY`` and ``NCO_RATE`` at sample 1 with the values they held at
  the dwell start, as the specification says.
* A readback skips the addresses that are unwritten when it starts, and the
  record's word is taken from the history when the record leaves. The bench
  does not read an address while a record for it is being formed.
* The history word of a dropped record is compared without its lost flag and
  count, which the documents do not define for a dropped record.
* Words taken after a held READ_HISTORY header are applied when the header is
  released.
* A host write to the state word of the current dwell's entry at any time
  after its start cancels the write-back. A write to the next entry counts
  when its last data word is 20 or more cycles before the dwell start.

Mutation check
--------------

We ran the sign-off mutant check (``--only mutants``) with the default draw
and with ``--seed 2``. With the eight runs as they stood, the default draw left
seven survivors and the second draw seven. Six of them led to the stimulus
added above, and each of these now fails its run:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - mutant
     - what it breaks
     - caught by
   * - peak_search.sv:102, ``~dwell_start`` stuck at 1 in ``peak_done``
     - a dwell start in the cycle the peak search ends leaves a second estimate
     - ``review_correlator``, dwell starts after the window
   * - sample_input.sv:85, ``start_now`` stuck at 1 for the dwell frequency
     - the NCO takes the next entry's frequency word when sample 1 comes late
     - ``review_predictor``, gaps before sample 1
   * - correlator_array.sv:148, one ``tap_negate`` bit shifts in gaps (seed 2)
     - a chip's sign moves to its neighbour during a gap in the window
     - ``review_correlator``, gaps every 37 samples
   * - pilot_tracker.sv:174 and 179, format 3 and format 4 decode (seed 2)
     - field positions of formats 3, 4 and 5
     - ``review_pilot``, every format
   * - pilot_tracker.sv:218, ``armed & sample_valid`` stuck at 1 (seed 2)
     - a pilot symbol counted in a gap
     - ``review_pilot``, gaps inside a field

Eight survivors remain, five of the default draw and three of the second. We
ran all eight tests against each of them from the check's all-ones start
state and compared ``smp_out``, the record port and ``cfg_tready`` with the
design's in every cycle. They were the same, apart from the one-cycle shift
noted below, and we found no stimulus within the specification that tells
them apart:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why the ports cannot show it
   * - pilot_tracker.sv:408, bit 0 of the A[7] and A[8] term inverted
     - The term lowers the 32-bit error ``e`` by one. ``e`` is a sum of
       plus or minus A[0] to A[11], a multiple of 2^30 and -2^29, and over all
       4,096 direction patterns its low 16 bits lie between 76 and 65,460. The
       change therefore never reaches ``e16``, and the mutant is equivalent.
   * - correlator_array.sv:137, one ``tap_valid`` bit never reset
     - A stale flag after reset adds samples to one accumulator, but its
       segment-end flag is reset, so nothing is dumped. Every dwell start
       clears the flags before a window can begin, and the segment-start flag
       reloads the accumulator. It only keeps the array's clock gate open.
   * - correlator_array.sv:62, ``~rst_n`` inverted in the clock gate enable
     - Power only. The gate stays open out of reset and closes in reset,
       where every register of the array clears asynchronously.
   * - predictor.sv:173, ``track_start`` stuck at 1 in the clock gate enable
     - Power only. The predictor's gate stays open, and its registers change
       only in cycles that the other terms of the enable already cover.
   * - predictor.sv:332, ``shadow_stale`` stuck at 0
     - The shadow then misses a preset change in the cycle of a tracked dwell
       start, but the next entry's preset read, about ten cycles after that
       start, rewrites it. Only a dwell shorter than 16 valid samples, which is
       outside the specification, starts before then. Dwells of 2 to 15
       samples showed the difference at the ports, and 3,000 dwells of 16 to
       29 samples with random host writes did not.
   * - clock_gate.sv:9, the array's clock inverted at its gate (seed 2)
     - The array runs on the falling edge, so every record leaves one cycle
       earlier with the same content. The specification only bounds the
       record's cycle, and dwell starts in that span accept either outcome.
   * - angle_estimator.sv:178, ``iterating`` stuck at 1 in ``angle_valid`` (seed 2)
     - The angle register also steps while idle. Every estimate reloads it
       from its quarter turn, and it is read only in the estimate's cycle.
   * - pilot_tracker.sv:383, ``late_x_tenth`` never reset (seed 2)
     - The register follows a stage that is held in reset, and the pilot
       tracker's clock gate is open in reset, so it is cleared at the first
       of the four reset cycles.

With these runs the default draw catches 26 of 30 mutants over all modules
and 19 of 20 in control logic. The second draw catches 27 of 30 and 20 of 20.

A bad input for the bench
-------------------------

tests/cases/bench_bad_dut.sv is a stand-in for the design that passes the
soft bits through and does nothing else. Built in place of the RTL, it must
make every run fail. The ``workload`` run fails on it at its first dwell
(``smp_out_tvalid low, sample 0 due``).

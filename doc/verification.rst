Verification
============

We verify ``contrail_bht`` with one self-checking top-level testbench,
``contrail_bht_tb``, scoreboarded by a reference model. Both are written from
the specification and the interface document. The bench drives and reads the
ports of the instance ``dut`` only, apart from the checkers that a second
build of it binds into the clock gates and the units (see Running the bench).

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
to the cycle. The bench checks the exact handover cycle where the interface
document gives one (Records, Record timing) and the bound everywhere else.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs it once for each
``+test`` entry of design.json::

    signoff run signoff/contrail_bht.toml --only lock,design,bench

It builds the same bench a second time as an extra bench of the sign-off
configuration, with tb/contrail_bht_checkers.sv added. That file binds checkers
into the clock gate cells (``sg13g2_slgcp_1``), into every unit that holds
a register group clock gate and into the RAM wrappers (Two-cycle read
checkers). The design check allows no bind in the design's own bench,
which is why the checkers have a build of their own. The extra bench runs every
test with ``+gate_checks`` and counts in the coverage and mutant checks, but
not at a release. A run with ``+gate_checks`` fails when the checker file is
missing from its build.

The gate-level simulations of the sign-off command take the design's own bench
with a flattened netlist, so neither the cells nor the units are there to bind
to. The mutant check simulates a flattened netlist that keeps the clock gate
cells by their instance names, so there only the clock gate checkers are
bound, and the register group checkers are missing as well. Every run says in
its ``RESULT`` lines which checkers were bound. A run of the extra bench on the
RTL fails unless every checker was bound, and unless both unit gates met idle
cycles to check. It also fails when a ``clock_gate`` other than the five unit
gates has no checker, and the ``workload`` run fails when one of them met no
idle cycle. The last two are judged when the run ends, so their ``RESULT`` and
``BENCH FAIL`` lines follow the bench's own last line.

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
   * - ``+gate_checks``
     - requires the bound checkers (set by the extra bench)
   * - ``+only_step=enable_on_divide_read``
     - with ``+test=read_collisions``, runs only the step of the derivative's
       review row R1 (Tracking enable on the divide's read), so that it can
       be seen on an RTL that fails an earlier step. No run of design.json
       gives it.

The stimulus comes from the bench's own random generator, seeded from the run's
name, so that a run draws the same stimulus in every simulator. This does not
fully hold. In a probe with Verilator, with a behavioural stand-in for the
clock gate cell, ``workload`` ran 19,936 cycles against the simulator's 19,941
and ``short_dwells`` 36,614 against 36,369 (both on the fixed predictor), so
some draws come out in another order there. Every run tried passed in both,
and the cause was not tracked down.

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
* A dwell record is handed over exactly 31 cycles after its window's last
  sample when nothing stands in its way, as the interface document's Record
  timing lists. The bench checks this on every record of a window without a
  gap that finds the FIFO empty, with ``rec_tready`` high, no readback on the
  record port or pending, and no dwell start before the handshake. It checks
  the bound of K + 40 cycles on the records that the figure below counts.
* In the extra bench, the correlator array's and the predictor's clock gates
  are closed in every idle cycle of the specification (Clocks, reset and
  test), and all five gates are open in every cycle with ``rst_n`` low. The
  checker in each gate cell reads the cell's enable at every rising edge, and
  the bench marks the cycles that must be idle from the model's state and the
  inputs it applies. In the mutant check's run of the extra bench with
  no mutant on (``--only mutants``, default draw) the array's gate was seen open
  at most 5 cycles after its last active cycle, against the specification's 8,
  and the predictor's at most 10 cycles after a dwell start or configuration
  word and 35 after a window end, against 16 and 48.
* In the extra bench, the chip flags of the correlator array and the phase
  error stages of the pilot tracker are 0 at every clock edge while the unit's
  reset is low.
* In the extra bench, each of the 96 register group gates (every
  ``clock_gate`` but the five unit gates) has its enable low at every clock
  edge that the specification's row for the gate calls idle, with the unit out
  of reset and ``scan_en`` low. The idle cycles are worked out from the unit's
  ports and the signals that the row names, not from the enable itself where
  the row allows it. A gate behind a unit gate counts only the edges that the
  unit gate lets through. Where a row says when the registers change rather
  than when they hold (the history port's address, write data and readback
  words, the parser's register and high data words, the derotator's output
  and the SOSF reference's symbol state), the checker keeps the enable and
  judges the cycle one to three edges later. Each checker counts its idle
  cycles. The run prints the number of gates checked and the fewest idle
  cycles of any gate.
* In the extra bench, the registers of each of the 13 stages gated in
  release 3.1 equal an ungated copy of them in every cycle in which the
  stage's valid flag is high (Gated stages below).
* A watchdog ends a run that passes 400,000 cycles, and every wait for a word
  or a record has its own limit.

Gated stages
~~~~~~~~~~~~

Release 3.1 gates the five stages of the differential combiner, the five
CORDIC stages and the correction output of the pilot tracker, and the two RAM
capture registers of the history port (the specification's Workload power).
Each of these 13 gates has an idle checker like the other register group
gates. We work out its idle cycles from the unit's inputs and the stage before
it, in the checker's own registers, and not from the gate's enable.

Each also has a check of the property that the gating relies on. Shadow
registers in the checker load the stage's D at every edge of the unit's
clock, as the ungated stage of release 3.0 did. In every cycle in which the
stage's valid flag is high, the stage's registers must equal them, or the run
fails with ``gated register stale``. The D words are the RTL's own
expressions, written into the bind statements, so a change of a stage's
arithmetic needs the same change there.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - gates
     - idle, as the checker finds it
     - compared while
   * - differential combiner, ``u_dump_gate``, ``u_read_gate``,
       ``u_product_gate``, ``u_rounded_gate``, ``u_update_gate``
     - every cycle in which the stage before holds no dump (for the dump
       stage, a cycle without ``dump_request``). The checker follows each
       dump from ``dump_request`` down the stages and drops it at a dwell
       start, as the valid flags do.
     - ``dump_valid`` to ``update_valid``
   * - pilot tracker, ``u_turn_gate``, ``u_early_gate``, ``u_middle_gate``,
       ``u_late_gate``, ``u_error_gate``, ``u_correction_gate``
     - every edge of the unit's gated clock at which the stage before holds
       no field result. The checker follows each result from the on-time
       sample of the field's last pilot symbol through the three alignment
       stages and the field sums.
     - ``turn_valid`` to ``correction_valid``
   * - history port, ``u_phase_capture_gate``, ``u_timing_capture_gate``
     - every cycle but the one after a read of that RAM (an enable with
       ``history_write`` low), the second one with two-cycle reads. This is
       the cycle two (three) after the read is issued.
     - ``read_flight[2]`` (``read_flight[3]``), when the readback words
       take the captures

With ``+gate_idle_counts`` a run also prints each gate's idle cycles and
each stage's compared cycles. We ran all eleven runs of the extra bench this
way, in the simulator of ``make checker-cases``, on release 3.1's stage gates
before the pilot tracker's symbol flags changed, and ran the four runs with
pilot fields or a reset again on release 3.1's RTL; the pilot row gives the
second, since the flags let the unit gate, whose open edges alone count, close
more often. The workload's combiner and capture counts did not change.
Within a group the counts differ by at most 40 cycles, since the later
stages lose the dumps and reads that a dwell start or a reset cuts short.

.. list-table::
   :header-rows: 1

   * - gates
     - idle cycles, ``workload``
     - compared, ``workload``
     - idle cycles, other runs
     - compared, other runs
   * - combiner stages
     - 18,012 of 19,941
     - 1,920
     - 1,912 to 77,269
     - 960 to 64,640
   * - pilot stages
     - 13,153
     - 16
     - 1,310 (``reset``), 22,024 (``review_predictor``), 59,049
       (``review_pilot``), none in the seven others
     - 7 (``review_predictor``), 40 (``review_pilot``, 39 at the correction
       output), none in the eight others
   * - history captures
     - 19,932
     - none
     - 2,869 to 141,909
     - 750 (``readback``), 77 (``review_correlator``), 8 and 7 (``reset``),
       3 (``config_errors``), none in the six others

No new gate went without idle cycles in every run. The pilot stages are
reached only where a tracked dwell has pilot fields, and the pilot tracker's
unit gate stays closed through the seven runs without one, so those runs
check nothing there. The captures are compared only in the four runs with a
readback, and the workload has none, as the specification's Workload power
says. The ``reset`` run, which ``make checker-cases`` uses, has no pilot field
in the CORDIC stages, so the pilot cases name ``workload`` in a ``Test:``
line.

Before the stage checkers were written, the ``reset`` run of the extra bench
on the RTL of release 3.1 failed with ``BENCH FAIL reset: 83 register group
gate checkers bound for 96 clock gates beside the five unit gates``, so a
gate without a checker is caught. The check compares counts, not names.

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
     - 3, 18, R1
   * - ``reset``
     - Reset at the minimum length of 4 cycles from a random start, in the
       middle of a window, in each word of a packet, with records held by
       ``rec_tready``, during a readback and with a pilot correction in flight,
       and once at 7 cycles. A sample with a dwell start and a configuration word
       in the first cycle after each release. Samples before any dwell start.
       Tracking, counts, FIFO, history fill and parser cleared, plan RAMs kept.
       Every register written away from its reset value before a reset and
       used after it before any write: the NCO words by an untracked dwell,
       THRESHOLD by a lock and PLAN_LENGTH by the entry of the next dwell.
     - R2
   * - ``config_errors``
     - Every malformed-packet outcome of the interface document (unknown
       command, unsuitable length, register index above 5 including a 16-bit
       index, ``cfg_tlast`` early and missing) and the error count in the next
       records up to saturation. Data words whose command field reads
       READ_HISTORY, as register data and in a discarded packet, sent once the
       history holds records.
     -
   * - ``backpressure``
     - Seven and then 23 records against a FIFO of four with ``rec_tready``
       low, dropped records, lost flag and saturating lost count, one
       handshake in each cycle from 3 before to 3 after the push of a record
       into a FIFO that holds one, two or three records, random
       ``rec_tready`` with the hold rule. Last, records in consecutive
       cycles after dropped ones (Lost records in consecutive cycles).
     - 21
   * - ``readback``
     - Readback against the dwell records, skipped addresses, wrap of the
       address, READ_HISTORY packets while a readback runs, a readback issued
       60 cycles before to 80 cycles after the SOSF end of a dwell with its
       SOSF at offset 0 (record latency checked), the history after 266
       records. Last, chains of two, three and five dwell records in
       consecutive cycles over addresses that hold older records, read back
       (Records in consecutive cycles). Prints ``record_latency_cycles``.
     - 3, R1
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
       cycles, when the next entry's preset has been read; pairs of tracked
       dwells of 6 to 9 samples, each followed by four dwells that visit every
       entry, so that each dwell starts before the read of its own entry.
     - 2, 7, 9, 10, 18, 19, R2
   * - ``review_pilot``
     - Carrier phase 0, 90, 180 and 270 degrees in the phase residual; a dwell
       start in each of the cycles 1 to 12 after a pilot field; a gap in each
       cycle of the pilot loop, the landing cycle included; every pilot format
       over two fields with an 18 degree phase error, so that each correction
       changes the output, and a one-cycle gap before every on-time sample of
       the second field. Last, two, four, eight and ten dwell starts after a
       pilot field (Pilot corrections over several starts).
     - 4, 6, 17
   * - ``short_dwells``
     - Six plan entries with distinct words and gains, each visited by full
       dwells that lock with the carrier off the entry's words in phase and
       frequency and the SOSF off K/2, so that every update moves each field.
       Between the visits: tracked dwells cut 1 to 5 cycles after their start
       (with samples or gaps in the cycles between) and restarted, a start 6
       cycles on, chains of three and four starts each within five cycles of
       the one before, short dwells ended while the update of the aborted
       dwell before them is still in the predictor, a host write to the entry
       during a short dwell, and restarts cut by a reset. Each entry is
       visited again after every update, so its record and its samples from
       sample 2 on show what the design wrote back.
     -
   * - ``stale_dwells``
     - Six plan entries visited by the same steered full dwells as in
       ``short_dwells``. Between the visits: tracked starts 6, 7, 8 and 9
       cycles after a normal start and after a restart, stale starts
       restarted once or twice while the read before them is in flight, a
       stale start after such a restart, two and three stale starts in a row,
       and host state writes to the stale entry, before the chain or during
       its full dwell. Then stale starts at 6, 7, 8 and 9 cycles restarted 10
       to 14 cycles after the start before them, when the read in flight at
       the stale start has landed, once after an earlier restart, twice, and
       before another stale start. Every entry is visited after each chain,
       so the state that the design kept shows in its record and its samples.
       The run requires 35 stale starts, 24 restarts, 13 of them after the
       landed read, and the intended number of each kind, and prints them.
     -
   * - ``order_free_gain``
     - Six plan entries visited by the same steered full dwells as in
       ``short_dwells``. Host writes to the next entry whose last data word
       is handed over 2 cycles before the entry's tracked start: four gain
       writes that change the update gains and gap, the start cut 2 to 5
       cycles on and restarted as a full locked dwell, and four state
       writes, the start cut by a restart 2, 3 or 4 cycles on or by a stale
       start 9 cycles on. Then, with one entry, a start in the cycle of a
       locked dwell's write-back grant, restarted in the next cycle. Every
       entry is visited after each case, so what was written back shows
       (Writes in the cycle of a tracked start). The run requires 8
       restarts and one stale start.
     -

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
figure misses its bound. In the bench group of
``signoff run signoff/contrail_bht.toml --only design,bench,coverage`` the
figure is 61 cycles (K + 29), the exact handover of the workload's SOSF at
offset 0, and the gate-level runs of ``--only gatesim`` print the same on
both netlists.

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
  after a window, and keeps every dwell at 16 valid samples or more outside
  the short dwells of ``review_predictor`` and ``short_dwells`` (the model
  reports a shorter one as a stimulus fault, which the bench lets pass only
  for the tracked dwells of 6 to 9 samples of those runs, and a tracked dwell
  ended 1 to 5 cycles after its start is not reported). The model also
  reports a dwell start within 16 cycles after a write that sets
  ``track_enable``, whose order is free. The one exception is the handshake
  around a record's push in ``backpressure``: the FIFO then holds at most
  three records, so no record can be dropped, and the outcome does not depend
  on the cycle.
* The model takes a tracked dwell's words from the plan RAM at its start. The
  bench follows the predictor's preset registers as the specification's Dwell
  boundaries describe them, and at a stale start (a tracked start 6 to 9
  cycles after the latest tracked start, restart or not) it puts the words
  that the registers hold into the model. The model cancels the write-back of
  a stale start in the same way as for a host write after the start, and a
  restart keeps that cancel. The host writes of ``stale_dwells`` and
  ``review_predictor`` never reach the preset registers while a read is in
  flight, so that case is not checked.
* A tracked start 1 to 5 cycles after the latest tracked start restarts its
  entry. A restart reads the next entry again, so the read of the start that
  it restarts is never issued, but a read issued before that start still
  lands 10 cycles after its own start. The bench follows both, and runs a
  stale start after a restart and a restart while an earlier read is in
  flight. A restart after such a read has landed (a restart of a stale start
  10 to 14 cycles after the start before it) takes the NCO preset, window,
  SOSF index, pilot format and gains of the landed read, the stale start's
  own entry, as Dwell boundaries says, and the bench puts those words into
  the model. The words that its update would use stay those the stale start
  took, and the restart keeps the stale start's cancel, so its entry is not
  written and the update's words do not show. In a probe that is not kept, a
  bench that gave such a restart the stale start's words failed
  ``stale_dwells`` on the fixed predictor at the first of them (cycle 82773,
  sample 2).
* An untracked dwell start within five cycles of a tracked one needs
  ``track_enable`` cleared between the two starts. A register write takes
  effect up to 8 cycles after its handshake, so no stimulus with a defined
  order has such a start, and ``short_dwells`` has none. A tracked start
  within five cycles after that would also need a write that sets
  ``track_enable``, which ends the five cycles.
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
* Two dwell records in consecutive cycles are taken as two records that the
  model forms in consecutive cycles, each with a history entry of both its
  words. Only aborted records can follow each other so closely in the
  model, since it forms an aborted record in the cycle of the dwell start
  that cuts the search and a whole record in the cycle of the window's last
  sample.
* The model places a dwell record into the FIFO in the cycle in which it
  forms it, which serves every run but the last step of ``backpressure``.
  That step needs the cycle in which an aborted record meets the FIFO, the
  cycle before it rises (the interface document's Record timing has it rise
  in the third cycle after its start). The step requires that of an
  aborted record into an empty FIFO, and the model then places every
  aborted record 2 cycles after forming it. A handshake in that cycle does
  not free an entry for the record.
* Where the bench gives the model a measured delay for writes to
  ``CONTROL`` (``read_collisions``), a write that clears ``track_enable``
  is taken to count after the same delay as one that sets it. The tries
  measure the set only, so this is a reading of the interface document,
  which gives one bound for every register write.
* Words taken after a held READ_HISTORY header are applied when the header is
  released.
* The register group gate checkers read four rows more narrowly than their
  idle column states. The angle estimator's iteration gate is open in the
  cycle of a dwell start that cuts a search short, so the idle span starts in
  the cycle after it. The predictor's shadow gate also opens in the cycle after
  a wanted transfer, as its enable column says. The correlator's tap gates
  take "the cycle after ``derotated_valid`` was low" at the edges of the
  array's gated clock, since the broadcast register loads only there. The
  angle estimator's frequency gate is taken as idle from reset to the first
  search as well, and not after an aborted search, where the product runs on.
* The predictor's pipeline, write-back, rate and dwell gate rows speak of an
  estimate. The checkers count only the estimates that the predictor takes.
  They leave out an estimate that ends a short dwell, which arrives 1 to 5
  cycles after a tracked start with no write that sets ``track_enable`` in
  between, and such an estimate holds up a transfer of the dwell words in its
  own cycle only. The table was written before short dwells were specified.
  An estimate that the predictor drops because its pipeline is busy after a
  tracking enable is not followed, since the bench keeps dwell starts clear of
  such a write.
* A host write to the state word of the current dwell's entry at any time
  after its start cancels the write-back, also the write-back of a restart of
  that entry. A write to the next entry counts when its last data word is 20
  or more cycles before the dwell start.
* In ``order_free_gain`` the last data word of each host write is handed
  over 2 cycles before the entry's tracked start, within the 16 cycles whose
  order is free. The design grants such a write in the cycle of the start,
  at the edge where the dwell takes its words, so we read the write as
  after the start. The model takes a write at its handshake, so the bench
  gives it the entry's old word at the start (and, for a state write, the
  cancelled write-back) and puts the old word into its copy of the preset
  registers, where a restart or stale start finds it. The grant cycle is
  the design's, which the documents leave open. A design that granted the
  write a cycle earlier would start the dwell with the new word, which the
  documents allow, and would fail the run.
* With one plan entry, a start 34 cycles after the last sample of a locked
  window comes before that dwell's write-back lands and takes the words
  from before it (specification, Update and propagation). The model has
  written the update when it formed the record, so the bench gives it the
  word that the locked dwell started with. It lets that start through
  although it lies within K + 40 cycles of a locked window, since the
  record is complete from cycle 29 (interface document, Record timing), and
  requires the record whole.

Changes for the 512-entry derivative
------------------------------------

One bench and one model serve ``contrail_bht`` and ``contrail_bht_512``. The
derivative's design file gives the define ``CONTRAIL_BHT_512`` in its bench
entry, and design.json gives none. With the define the bench instantiates
``contrail_bht_512`` as ``dut``, and the model package sets its depth
(``PLAN_DEPTH``) to 512, with the derivative's packet and record formats and
read windows. No parameter is overridden.

The model and the bench changed as follows. Every run and check of release
3.1's bench is kept, and in ``contrail_bht`` each old run draws the same
stimulus as before except where a step was added.

* Plan RAMs, history, fill count, sequence numbers and the bench's
  per-record flags have ``PLAN_DEPTH`` entries. In the derivative the entry
  and sequence number carry their ninth bits in record bits 93 and 94
  (readback bits 30 and 31), the frequency residual fills bits 92:63, an
  aborted record keeps bits 94:93, ``WRITE_STATE`` and ``WRITE_GAIN`` take
  header bits 8:0, ``READ_HISTORY`` takes header bits 16 and 17 and is
  malformed when any of bits 23:18 is set, and ``PLAN_LENGTH`` is 10 bits.
* The read windows of the specification's two-cycle reads: a tracked start
  finds the next entry's words 11 cycles after the latest tracked start
  (10 in ``contrail_bht``), a start 6 to 10 cycles on is stale (6 to 9),
  and the read of a tracking enable is in flight for 5 cycles (4). In the
  derivative a tracking enable that takes effect in the cycle of the
  divide's read, the sixth after the latest tracked start, has its read
  wait a cycle (design review row R1). The model then keeps the stale span
  after a measured enable one cycle longer, 6 cycles from the first cycle
  that the enable counts, which it takes as the first cycle after the write
  took effect. That first cycle is stale by the divide's read and the other
  five by the enable's, and the bench lands the enable's read a cycle
  later. The span serves only starts after a measured enable. The last
  step of ``read_collisions`` reaches it (Tracking enable on the divide's
  read).
* The bench follows the read that a tracking enable issues, as it follows
  the read of a tracked start, and the model can take a tracking enable at
  a cycle that the bench gives (see ``read_collisions``).
* Every run prints ``FIGURE plan_entry N``, the largest plan entry in the
  dwell records handed over in that run.
* ``config_errors`` sends ``READ_HISTORY`` headers with bit 18, bit 23 and
  bit 17 set, and one with bit 16 set. The first two are malformed in both
  configurations. The last two are malformed in ``contrail_bht`` and read
  all 257 addresses from 0, or one address from 257, in the derivative.
* ``readback`` writes ``PLAN_DEPTH`` + 10 records before the history wraps,
  and reads it back whole, from 250 to 259 and across the last address to
  0. The derivative also reads 300 to 319, 505 to 4 and 200 to 499.
* ``review_predictor`` row 9 loads every entry, the two on each side of the
  wrap by a packet that wraps from the last entry to 0. It runs three
  rounds, with ``PLAN_LENGTH`` 0, then the depth written out, then a value
  above it (511 or 1,023), and a locked dwell checks the prediction at
  entries 255, 256 and the last and at entry 0 after every wrap. The pairs
  of short tracked dwells cover spacings 6 to 10 in the derivative.
* ``stale_dwells`` adds seven chains in the derivative with stale starts 10
  cycles on and restarts after the landed read, so that it still has 13
  restarts after a landed read.
* ``read_collisions`` is new. It drives a state or gain write to the next
  entry whose last word is handed over 4 cycles before to 14 cycles after
  the start whose read takes that entry; the entry's next dwell must show
  the new word. With ``PLAN_LENGTH`` 1 it sets ``track_enable`` again late
  in a locked dwell, the handshake moving from 8 cycles before to 56
  cycles after the window's last sample, so that the enable's read of
  entry 0 meets the dwell's write-back; the next dwell must show the
  update. It reads back 100 addresses three times while tracked dwells of
  16 to 38 samples write the addresses after them. Then it sets
  ``track_enable`` and starts a dwell 0 to 16 cycles after the handshake.
  Since the design chooses the cycle at which the write takes effect, a
  try before each checked start runs the same steps on state words with
  zero NCO fields and a window start of 2, NCO registers of zero and
  ``rec_tready`` low. Its full dwell carries entry 0's SOSF index, so its
  record tells the outcome: none (untracked), unlocked with index 0 (stale
  on entry 1's words, which the preset registers hold) or locked (tracked
  with entry 0's words). The run requires the first start that is not
  untracked 1 to 9 cycles after the handshake and every later start
  tracked or stale, and it holds the outcomes to the stale window (below).
  Each checked start is then taken as its try found it: untracked, stale
  with the preset words and index 0 and a cancelled write-back during the
  enable's read, or tracked with entry 0's words. Visits of both entries
  show what each start wrote back.
* ``read_collisions`` then runs the first tracking enable after a reset,
  and ends with the case of the derivative's review row R1 (both below).

The starts after a write that sets ``track_enable`` are held to the
stale window of the specification's read-window table. With no other
read in flight, they must be some untracked starts, then exactly 5 stale
ones (4 in ``contrail_bht``), then tracked ones, over the offsets 0 to 16
from the handshake. A pattern that breaks this fails the run with, for
example, ``read_collisions: starts 0 to 16 cycles after the handshake of
the first tracking enable after a reset give uuuussssttttttttt, not
untracked starts, then exactly 5 stale ones and then tracked ones``. The
tries see which words a start takes, not whether its write-back is
cancelled. The checked starts and the visits after them show that. The
window is the specification's, which is stricter than the interface
document's 16 cycles of free order. Both enables give
``uuusssssttttttttt`` on the derivative.

The steps for the derivative's review rows R1 and R3 and the stale window
changed the bench and the model as follows:

* Model: with a measured delay, a write that clears ``track_enable`` counts
  after that delay too. The model notes an enable that takes effect in the
  cycle of the divide's read in both configurations (its read waits in the
  derivative only), and it can say what a start in the present cycle
  would be.
* Bench: where a tracked start falls in the first cycle that an enable
  counts, the enable's read is followed first, so that the start's own read
  stays the latest one in the bench's copy of the preset registers and the
  start stays the latest tracked start. Before, the copy ended with the
  enable's words. No run used that copy there, and every run kept its
  result.
* Bench: the later enable's tries run a full dwell with entry 0's SOSF
  index, so that they tell stale from tracked starts, and take offsets 0
  to 16. Each checked start takes its delay from its own try, as in the
  first-enable step: one cycle after the start where the try found it
  untracked, the start's own cycle where stale, and none where tracked.
  Both steps hold their outcomes to the stale window.
* Bench: ``readback`` ends with the chains of records in consecutive cycles,
  and ``read_collisions`` ends with the step of row R1, which
  ``+only_step=enable_on_divide_read`` runs alone.
* Bound checkers: the access at the edge between a read and its capture is
  named from the write flag at that edge (Two-cycle read checkers).

The host writes, write-backs and readback reads of ``read_collisions`` move
across every cycle of a read's flight, so each lands at ``E + 1``,
``E + 2`` and ``E + 3`` of some read whatever the design's own latency, but
the bench cannot tell from the ports which try met which cycle.

Release 3.1's RTL, which release 4.0 kept for ``contrail_bht``, left a
start untracked while a tracking enable's read was in flight, where the
specification's Dwell boundaries has it stale. Its ``read_collisions``
failed (``--out build/pre256``) with::

    MISMATCH cycle 129881: start at cycle 111125, 4 cycles after the handshake of a tracking enable (cycle 111121): expected tracked, as the start 3 cycles after it, but untracked (no record)

Its tries gave ``uuusuuutttttttttt`` after a later enable and
``uuuuuuutttttttttt`` after the first enable from reset. The RTL now tracks
every start once ``track_enable`` is set in both configurations, and
``contrail_bht`` gives ``uuusssstttttttttt`` after both enables, exactly 4
stale starts. Every run of both configurations passes (Runs of the
present tree). tests/cases/collision_enable_read_untracked.patch puts
release 3.1's ``next_tracked`` back and is caught in both configurations
at cycle 130918, at the first start that it leaves untracked.

Against the runs of commit 94e7df1, before the steps for review rows R1
and R3 and the stale window (``--out build/base512`` and
``build/base256``, same command),
``readback`` grew by 6,451 cycles in the derivative and 6,444 in
``contrail_bht``, and the derivative's ``read_collisions`` by 60,721. Of
these, 13,263 are the later enable's tries and checked starts with the
handshake's own cycle and a full dwell in each try (the tree before the
step of row R1, ``--out build/step3_512``), and 47,458 the step of row R1.
Every other run kept its cycle count. ``read_collisions`` now stands at
69% of the bench's watchdog of 400,000 cycles.

The extra bench of the derivative's sign-off configuration runs the same
twelve, ``read_collisions`` included, with ``+gate_checks``. The extra bench
of ``contrail_bht`` runs them too.

``make bench-cases`` runs every tests/cases/bench_*.patch in both
configurations (``CONFIG=contrail_bht_512`` for the derivative, with the
define and the 512x64 macro model). ``make collision-cases`` runs
tests/cases/collision_*.patch in the same way, after ``read_collisions`` has
passed on the RTL. It now judges the cases in both configurations, but
tests/cases/collision_enable_read_not_waiting.patch changes the derivative's
two-cycle branch only, which ``contrail_bht`` does not build, so there the
target reports it not caught and stops. ``make ci`` and ``make signoff``
run the derivative's ``checker-cases``, ``bench-cases`` and
``collision-cases`` and ``contrail_bht``'s ``checker-cases`` and
``bench-cases``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input, configuration
     - first failure
   * - tests/cases/bench_plan_length_above_depth.patch, ``contrail_bht``
     - ``MISMATCH cycle 93823: smp_out sample 2: expected I 253 Q -432 tuser 0, got I -361 Q -346 tuser 0``
   * - the same, ``contrail_bht_512``
     - ``MISMATCH cycle 140262: smp_out sample 2: expected I -297 Q -403 tuser 0, got I -346 Q 361 tuser 0``
   * - tests/cases/bench_read_history_length_bits.patch, ``contrail_bht``
     - ``MISMATCH cycle 1086: unexpected readback record 80c3c010ab000000ffe47c720000082f``
   * - the same, ``contrail_bht_512``
     - ``MISMATCH cycle 1096: unexpected readback record 80c3c010ab000000ffe47c720000082f``
   * - tests/cases/collision_read_keeps_old_word.patch, ``contrail_bht_512``
     - ``MISMATCH cycle 13434: smp_out sample 2: expected I -118 Q 326 tuser 0, got I -329 Q -108 tuser 0``
   * - tests/cases/collision_reset_words_written_back.patch, ``contrail_bht_512``
     - ``MISMATCH cycle 189499: smp_out sample 2: expected I 416 Q -264 tuser 0, got I 429 Q 243 tuser 0``
   * - tests/cases/collision_enable_start_untracked.patch, ``contrail_bht_512``
     - ``MISMATCH cycle 130918: read_collisions: starts 0 to 16 cycles after the handshake of a later tracking enable give uuuussssttttttttt, not untracked starts, then exactly 5 stale ones and then tracked ones``
   * - tests/cases/collision_first_enable_untracked.patch, ``contrail_bht_512``
     - ``MISMATCH cycle 228603: read_collisions: starts 0 to 16 cycles after the handshake of the first tracking enable after a reset give uuuussssttttttttt, not untracked starts, then exactly 5 stale ones and then tracked ones``
   * - tests/cases/collision_enable_read_not_waiting.patch, ``contrail_bht_512``
     - ``MISMATCH cycle 262185: smp_out sample 2: expected I -487 Q 115 tuser 0, got I -382 Q -323 tuser 0``

The first collision case fails at the first state write that lands during
a read, in the host-write step. The second keeps the write-back of a stale
start whose preset registers hold all-zero state words, and fails in the
first-enable step. The third leaves a start untracked in the cycle in which
any tracking enable takes effect in the predictor, and only the stale
window of the later enable's tries catches it: the old check of those
tries, that every start after the first tracked one is tracked, passes.
The fourth puts back the derivative's earlier ``next_tracked``, and only
the stale window of the first enable catches it (First tracking enable
after a reset). The fifth lets the enable's read go at the edge after the
divide's read, and fails in the step of row R1 (Tracking enable on the
divide's read). The collision cases were run by ``make
CONFIG=contrail_bht_512 collision-cases``. The third and fourth now change
the tracking term that both configurations share, and Bad inputs of the
mends gives their failures in ``contrail_bht``.
The other bench cases fail the derivative in the same runs as
``contrail_bht`` (stale window at cycle 150621, the others
within two cycles of their rows above). The RTL for the derivative had moved
the lines that four bench cases, one stage case and release 3.1's bench case
change, so they no longer applied. Each was moved onto the present line with
the same fault. The bench and stage cases are caught again on
``contrail_bht`` at the cycles of their rows. Release 3.1's bench case was
not run again (``make release-3-1-bench`` needs the final netlist). No bad
input was made for the derivative's longer readbacks in ``readback``, the
ninth bits or the wrap of the history address.

First tracking enable after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the read of the first tracking enable after a reset lands, the preset
registers hold their reset words, which are no entry's. A start while that
read is in flight is stale and takes those words, so its write-back must be
cancelled. The step checks the specification's invariant that no entry is
ever written with an update computed from other words than its own, in
whichever order the design takes.

For each offset from 0 to 16 cycles after the enable's handshake (0 being
the handshake's own cycle) the step runs a try and then the checked start,
each from a reset:

* The plan of two entries is written before the reset, which keeps the
  RAMs. A host write to entry 0 after the reset would also load the preset
  registers.
* After the reset come ``PLAN_LENGTH``, ``THRESHOLD``, the NCO registers and
  the write that sets ``track_enable``, with the start placed at the offset.
* The try's state words and NCO registers have zero NCO fields and a window
  start of 2, so the samples do not depend on the outcome, and
  ``rec_tready`` is low. Its record tells the outcome: none (untracked),
  unlocked with index 0 (stale, since SOSF index 0 of the reset words
  misses entry 0's index 0x5D), or locked (tracked with entry 0's words).
* The checked start takes the real plan and runs a locked dwell on the words
  that the try found. The model is told the outcome. Two steered dwells
  follow, so that both entries are visited and their samples from sample 2
  on and their records show what each holds.

The bench clears its copy of the preset registers at reset, as reset clears
every register. The run prints the outcome of each offset. A start in the
handshake's own cycle must be untracked, and a try whose record is not a
whole dwell of entry 0 fails the run. The outcomes must also fit the stale
window (Changes for the 512-entry derivative): some untracked starts, then
exactly 5 stale ones (4 in ``contrail_bht``), then tracked ones. The
invariant alone let a design leave the first start after the enable
untracked, which the specification's window does not.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - RTL
     - offsets 0 to 16 (u untracked, s stale, t tracked)
     - result
   * - ``contrail_bht_512``
     - ``uuusssssttttttttt``
     - pass
   * - ``contrail_bht``
     - ``uuusssstttttttttt``
     - pass
   * - ``contrail_bht`` of release 4.0 (release 3.1's erratum)
     - ``uuuuuuutttttttttt``
     - failed the stale window at cycle 225535
   * - ``contrail_bht_512`` with tests/cases/collision_first_enable_untracked.patch (the derivative's earlier ``next_tracked``)
     - ``uuuussssttttttttt``
     - fails the stale window at cycle 228603, and nothing else in the run
   * - ``contrail_bht_512`` with the mutant predictor.sv:364
     - none
     - the mutant's expression, ``preset_valid | enable_read`` in ``next_tracked``, is gone from the RTL. Its form with the term stuck at 1 is the present RTL of the first row.
   * - ``contrail_bht_512`` with tests/cases/collision_reset_words_written_back.patch
     - not printed
     - fails in the step at cycle 189499, before it prints its outcomes (bad inputs above)

The first two rows come from the sign-off bench runs of the present tree
(Runs of the present tree), the third from ``--out build/pre256``, the
others from ``make CONFIG=contrail_bht_512 collision-cases``. Release 3.1
had no stale start after a first enable, since it left every start during
the enable's read untracked, and each of its tracked starts then wrote an
update from entry 0's own words. The invariant allows that. The stale
window does not.

The step adds 50,168 cycles to ``read_collisions`` in the derivative
(215,453 against 165,285 in that simulator) and 50,146 in ``contrail_bht``.

Tracking enable on the divide's read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last step of ``read_collisions`` runs the case of the derivative's
design review row R1. A tracked start in cycle 0 runs the entry index's
divide, whose read of the next entry is issued in cycle 6 (edge ``E``). A
write that sets ``track_enable`` and takes effect in cycle 6 issues its read
of entry 0 at ``E + 1``. In the derivative that read waits a cycle and
replaces the divide's read, and the stale window runs 2 to 6 cycles after
the write takes effect. In ``contrail_bht`` the enable's read does not
wait, and the window stays 1 to 4 cycles. The step runs as follows:

* Tries like those of the later enable find the first start after a clear
  and a set of ``track_enable``, sent back to back while tracking is off,
  that leaves a record. Both configurations give 3 cycles after the set's
  handshake.
* A plan of three entries is loaded and every entry visited. Entry 1 has
  zero Doppler, rate and Doppler gain, so that the propagation of its
  aborted dwell leaves its state word unchanged. The specification lets
  that update be dropped or written when a start follows within 16 cycles
  of an enable that ended the divide, and both then leave the same word.
* For each handshake of the set from 2 cycles before the tracked start of
  entry 1 to 6 cycles after it, with the clear 2 cycles earlier, a probe
  start 12 cycles after the tracked start cuts its dwell. For any latency
  of 1 to 9 cycles from the handshake to the first cycle that the write
  counts, one of these handshakes puts the write's effect in cycle 6. At
  the handshake that does so by the measured latency (4 cycles after the
  tracked start), the probe moves through cycles 7 to 13.
* The model takes the measured latency for both writes and says what each
  probe is. A stale probe runs a locked dwell on the words that the preset
  registers hold, with index 0 and a cancelled write-back, and a tracked
  one on entry 0's words. Visits of all three entries follow, which show
  what each start wrote back, and end with entry 1 next.
* The run prints a line for each try and requires exactly 7 tries with the
  enable in the cycle of the divide's read.

The probes of those 7 tries, as the model has them:

.. list-table::
   :header-rows: 1

   * - probe, cycles after the tracked start
     - ``contrail_bht_512``
     - ``contrail_bht``
   * - 7 to 9
     - stale on entry 1's words (the tracked start's own)
     - stale on entry 1's words
   * - 10
     - stale on entry 1's words
     - stale on entry 2's words (the divide's read)
   * - 11 and 12
     - stale on entry 2's words
     - tracked on entry 0's words
   * - 13
     - tracked on entry 0's words
     - tracked on entry 0's words

A design whose enable read did not wait would track the probe in cycle 12
on entry 0's words in the derivative, and a capture that sampled the
enable's read would put entry 0's words into the probes in cycles 11 and
12. Both show from sample 2 on.

On ``contrail_bht_512`` the step passes in the whole run (``--out
build/final512``: 8 probes stale, 7 tracked, none untracked, 7 tries on the
divide's read) and alone (48,004 cycles). The derivative's extra bench runs
it with the bound checkers, which saw 762 reads of each predictor RAM in
``read_collisions`` and no access at the edge between a read and its
capture (``make CONFIG=contrail_bht_512 checker-cases``, whose RTL run of
``read_collisions`` took 276,321 cycles).

On ``contrail_bht`` the step passes too (``--out build/last_contrail_bht``). The
probes in cycles 7 to 10 of the try whose enable takes effect in the cycle
of the divide's read run stale and those in cycles 11 to 13 tracked, as the
table above gives, and the probes of the other tries in cycle 12 run
tracked (5 stale, 10 tracked, none untracked). Release 4.0's RTL failed
the step alone at the probe in cycle 8, where release 3.1's erratum left
it untracked (``MISMATCH cycle 25354: smp_out sample 2: expected I 478 Q
-154 tuser 0, got I 499 Q 56 tuser 0``).

tests/cases/collision_enable_read_not_waiting.patch lets the enable's read
go at ``E + 1``. ``make CONFIG=contrail_bht_512 collision-cases`` catches
it at the probe in cycle 11 (cycle 262185), where the model has entry 2's
words and the copy entry 0's. The same copy in the extra bench, run by
hand in the simulator of ``make checker-cases``, fails at the first try on
the divide's read with ``MISMATCH cycle 250967:
contrail_bht_tb.dut.u_state_ram.read_capture_check: u_state_ram accessed
(read) at the edge between a read and its capture (cycle 250966)``.

The step does not reach these:

* probes other than in cycle 12 at the handshakes that the measured latency
  does not put on the divide's read;
* a design whose clear and set take effect after different delays, which
  would fail the step rather than run the case;
* a host write or write-back on the waited read's edges. The aborted
  dwell's write-back to entry 1 follows the probe start and is not placed
  on a read;
* a restart of the probe, or a second enable, in the window.

Records in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dwell start on two consecutive valid samples while a search is pending
gives two dwell records in consecutive cycles. The specification's Records
and history gives every dwell record a history entry, and the history port
writes both words of a record in one cycle, so each entry holds both words
of its own record. ``readback`` ends with a step that reaches it:

* After a reset, locked full dwells write addresses 0 to 6.
* After a second reset, which keeps the RAMs and clears the fill count, a
  tracked dwell of 20 samples is cut by a start, and that start by another
  in the next cycle, whose full dwell then restarts the entry. This is a
  chain of two records. The same with two and four one-sample dwells gives
  chains of three and five.
* The fill count must be 13, and a readback of addresses 0 to 12 is
  checked against the model. Addresses 0 to 6 held the locked records and
  7 to 12 records of the run's earlier steps, so a lost timing word shows
  an older record's timing, entry and lock fields under a matching address.

Release 4.0's history port wrote the timing word a cycle after the phase
word, from the next record where one followed (design review row R3). The
step failed it at the first chain's first address in both configurations
(``--out build/pre256`` and ``build/pre512``, cycle 34202 in the
derivative)::

    MISMATCH cycle 24360: readback record: expected 80000000000200000000000000000000, got 80c3c008300100000000000000000000

tests/cases/bench_history_timing_word_dropped.patch leaves the timing RAM
unwritten for a record that another follows in the next cycle. ``make
bench-cases`` catches it at the same address in both configurations
(cycles 24359 and 34202).

The step does not reach these:

* starts on consecutive valid samples with cycles without a valid sample
  between them;
* a record formed at a window's end, or a late start's aborted form of it,
  next to another record, since the model does not form such a record in
  the design's cycle;
* a dropped record in a chain, and a readback while a chain writes.

Two-cycle read checkers
~~~~~~~~~~~~~~~~~~~~~~~

The extra bench binds a checker into each ``sram_1p_x64`` and a mark into
each capture gate (``u_state_capture_gate``, ``u_gain_capture_gate``,
``u_phase_capture_gate``, ``u_timing_capture_gate``). The mark notes each
edge of the gate's input clock at which its enable or test enable is high,
which is an edge at which the capture register loads. The wrapper's checker
takes an access at each edge from the macro's enable, and a read from an
access without a write. It judges each edge at the falling edge after it,
once every mark has noted that edge, from the fifth edge after the bench's
reset. The wrapper's ``DEPTH`` sets the capture edge:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - macro
     - capture edge after a read at ``E``
     - asserted
   * - four macros, ``DEPTH`` 512
     - ``E + 2``
     - the capture loads at ``E + 2`` of every read and at no other edge, and the macro takes no access at ``E + 1``
   * - ``u_history_phase_ram``, ``u_history_timing_ram``, ``DEPTH`` 256
     - ``E + 1``
     - the capture loads at ``E + 1`` of every read and at no other edge
   * - ``u_state_ram``, ``u_gain_ram``, ``DEPTH`` 256
     - ``E + 1``
     - nothing. Release 3.1's captures have no gate of their own and load at every edge of the predictor's clock.

So in ``contrail_bht`` the checker holds both history captures to the
specification's one-cycle reads. Release 3.1's timing capture loaded at
``E + 2``, until the history port came to write both words of a record in
one cycle, which could then write the timing RAM at ``E + 1``. The run ends with a ``RESULT`` line of reads
and checked edges for each macro, and it fails when a wrapper or a capture
gate of the configuration has no checker. The two predictor capture gates of
the derivative also count among the register group gates (98 in the
derivative, 96 in ``contrail_bht``).

The extra bench needed more for the derivative. Its preset gate checks had
release 3.1's read latency and failed every run there. The predictor's and
the history port's gate checks now take the plan depth, so the preset gates'
idle edge, the history captures' idle edges and the flight stages that their
compares use move by one cycle in the derivative. All twelve runs of the
derivative's extra bench and the eleven of ``contrail_bht``'s pass in the
simulator of ``make checker-cases``.

``make checker-cases CONFIG=contrail_bht_512`` runs every case of
``contrail_bht`` on the derivative, and each is caught by the same message
(the stage case of the phase capture at cycle 4149). It then runs the
derivative's own cases in tests/cases/contrail_bht_512:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - first failure
   * - access_predictor_after_read.patch: write-back and host writes granted at ``E + 1``, ``read_collisions``
     - ``MISMATCH cycle 12746: contrail_bht_tb.dut.u_state_ram.read_capture_check: u_state_ram accessed (write) at the edge between a read and its capture (cycle 12745)``
   * - access_history_after_read.patch: a readback read in the cycle of an estimate, ``read_collisions``
     - ``MISMATCH cycle 103212: contrail_bht_tb.dut.u_history_phase_ram.read_capture_check: u_history_phase_ram accessed (write) at the edge between a read and its capture (cycle 103211)``
   * - capture_state_early.patch: the state capture gate opened at ``E + 1``, ``reset``
     - ``MISMATCH cycle 160: contrail_bht_tb.dut.u_state_ram.read_capture_check: capture register of u_state_ram loaded at an edge that is not the second after a read (cycle 159)``

The history case passes ``readback``, which design review row R2 names for
this collision: that run issues no readback read in the cycle of an
estimate even when the RTL allows it. Only ``read_collisions`` meets the
collision. No case was made for the gain capture or the history captures
loading at a wrong edge, and in ``contrail_bht`` the new checker has no bad
input of its own beyond the existing capture cases, which its gate checks
catch first.

The message names the access a read or a write from the macro's write flag
at the edge that it judges. It used to take the flag of the cycle after that
edge, so the enable's read at ``E + 1`` of the copy in Tracking enable on
the divide's read was named a write. The verdicts did not change, and the
three cases above still name their accesses writes, which they are.

Coverage and mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``signoff run signoff/contrail_bht_512.toml --only coverage,mutants -j 4``
with the default draw (``--out build/so512_mut``) and with ``--seed 2``
(``build/so512_mut2``) on the present RTL, in which every start is tracked
once ``track_enable`` is set (commit e2d8a71), and the present bench with
the steps for review rows R1 and R3 and the strict stale window. Both pass.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 16 26

   * - draw (run)
     - lines
     - branches
     - all modules
     - control logic
     - survivors
   * - default (``so512_mut``)
     - 99.9%, 1,627 of 1,629
     - 99.5%, 788 of 792
     - 28 of 30, two set aside
     - 20 of 20, one set aside
     - register_bank.sv:124, pilot_tracker.sv:514
   * - second (``so512_mut2``)
     - 99.9%, 1,627 of 1,629
     - 99.5%, 788 of 792
     - 29 of 30, one proved equivalent
     - 20 of 20, one set aside
     - angle_estimator.sv:201

The lines not reached are predictor.sv:667 and 668, with branches at
predictor.sv:660, 667 and 716 and reset_synchronizer.sv:23, the lines of
the earlier RTL less the eleven that the fix took out. The design's own
bench alone catches 93.3% and 95.0% (default) and 93.3% and 100% (second).
Coverage took 34 s and 36 s, the mutants 140 s and 128 s.

The survivors are those of release 3.1 on moved lines:
register_bank.sv:124 (``nco_frequency`` never reset, release 3.1's line 119)
and pilot_tracker.sv:514, whose proofs are in Proofs of the survivors, and
angle_estimator.sv:201, whose argument is given with release 1.0's line 178.
No test was written for them.

Before the fix the default draw also left predictor.sv:364,
``preset_valid | enable_read`` stuck at 1 in ``next_tracked``. Both terms
were low with ``track_enable`` high only in the cycle in which the first
write that sets ``track_enable`` after a reset takes effect. A start then
was left untracked (``uuuussssttttttttt`` in the first-enable step) and the
mutant made it stale (``uuusssssttttttttt``). The interface document's 16
cycles of free order allow both, and the step then held only the
invariant, so the mutant survived. The specification's read windows allow
only the mutant's outcome: a start 1 to 5 cycles after the write takes
effect is stale, and every start once the enable is set is tracked. We
therefore counted the earlier RTL's outcome a fault, fixed the RTL (its
``next_tracked`` is now ``track_enable``, so the expression is gone), and
made the first-enable step hold the outcomes to the window's length. The
earlier form, kept as tests/cases/collision_first_enable_untracked.patch,
fails that check (First tracking enable after a reset).

On ``contrail_bht`` of release 4.0 the same command (``--out
build/so256_mut``) gave no figures, since ``read_collisions`` failed on
release 3.1's erratum and each check needs every run to pass first. The
present RTL's figures for both configurations are in Runs of the present
tree.

Steps for the five RTL mends
----------------------------

Five defects of release 4.0's RTL broke rules of the specification and the
interface document in both configurations, and the present RTL mends them.
Each has a step in an existing run, which failed on release 4.0's RTL
(``signoff run ... --only lock,design,bench``, ``--out build/pre256`` and
``build/pre512``) and passes on the present RTL in both configurations, and
a bad input in tests/cases that puts the defect back.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - rule
     - run
     - first failure on release 4.0's RTL, both configurations
   * - a dwell start discards a pilot correction in flight
     - ``review_pilot``
     - ``MISMATCH cycle 76322: smp_out sample 11: expected I -355 Q -353 tuser 0, got I -498 Q -50 tuser 0``
   * - a restart or stale start during the divide keeps the words of its dwell's start
     - ``order_free_gain``
     - ``MISMATCH cycle 9167: smp_out sample 2: expected I 450 Q -241 tuser 0, got I -336 Q -384 tuser 0``
   * - the next record accepted carries the lost flag and count
     - ``backpressure``
     - ``MISMATCH cycle 26780: dwell record: expected 00000000000000000000000000020700, got 000000000000000000000000002a0700``
   * - every record leaves a history entry of both its words
     - ``readback``
     - ``MISMATCH cycle 24360: readback record: expected 80000000000200000000000000000000, got 80c3c008300100000000000000000000`` (cycle 34202 in the derivative)
   * - a start while a tracking enable's read is in flight is stale
     - ``read_collisions``
     - ``MISMATCH cycle 129881: start at cycle 111125, 4 cycles after the handshake of a tracking enable (cycle 111121): expected tracked, as the start 3 cycles after it, but untracked (no record)``, ``contrail_bht`` only

Pilot corrections over several starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last step of ``review_pilot`` loads one entry with pilot format 7, a
pilot gain of 1000 and a window start of 10, with ``pilot_enable`` set. Its
locked dwells carry a carrier phase that puts 0.7 rad of error on the pilot
fields, with a valid sample in every cycle. After the last on-time sample
``t`` of field 0 come starts at ``t+1`` and ``t+2``, at ``t+3`` and
``t+8``, at ``t+2`` and ``t+8`` (a stale start), at ``t+1`` to ``t+4``, at
``t+1`` to ``t+8`` and at ``t+1`` to ``t+10``.
The last dwell runs 40 samples, so a correction that lands shows from
``t+12`` on. The model discards the correction at the first start, and the
step requires it to.

Release 4.0's one-bit dwell tag came back after two or four starts, so the
correction landed and turned the new dwell. Eight starts bring bits 2:0 of
the tag back, and a copy whose NCO compares only those bits fails at sample 4
of the last dwell in both configurations. Eight is the most that can matter:
in probes that are not kept, copies that also pass a correction after exactly
nine or ten starts passed the step, since a start at ``t+9`` clears the loop
gain stage and one at ``t+10`` loads the NCO in the landing cycle. The step
does not reach three starts, a cycle without a valid sample in the loop,
fields after the first, or a plan of several entries, where a correction that
got through would take the new dwell's pilot gain. With the new trials
``review_pilot`` runs 85,835 cycles in both configurations (82,065 before).
Every run passes in both configurations (``signoff run ... --only
lock,design,bench``, ``--out build/t256`` and ``build/t512``), and the twelve
runs of each build, started one after another from the command lines of its
log, took 18.4 s and 19.7 s at a load average of about 8.

Writes in the cycle of a tracked start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host write to the next entry whose last data word is handed over 2 cycles
before the entry's tracked start is granted in the cycle of that start, and
the dwell starts with the old word (Readings of the specification). The
preset registers must then keep the old word, so that a restart or a stale
start during the divide takes it too. ``order_free_gain`` runs:

* four gain writes that change the update gains and gap, the start cut 2 to
  5 cycles on and restarted as a full locked dwell, whose update must use
  the old gains and gap;
* four state writes, the start cut by a restart 2, 3 or 4 cycles on or by a
  stale start of the next entry 9 cycles on, which must run on the old word
  with both write-backs cancelled, so the entry keeps the host's word;
* with one entry, a start 34 cycles after the last sample of a locked
  window, in the cycle in which that dwell's write-back is granted, and a
  restart in the next cycle, which must keep the word that the locked
  dwell started with for its samples and its update.

Every entry is visited after each case, so what was written back shows at
sample 2 of its next dwell. On release 4.0's RTL the gain restarts updated
with the new gains, and the first failure above is entry 1's next visit. In
a bench that skipped the cases before it (a probe that is not kept), each
state case and the write-back case failed release 4.0's RTL at sample 2 of
its own restart or stale start, which derotated with the new word.

The step does not reach a gain write with a stale start, a write-back into
a stale start, host writes to both RAMs of the entry in the start's cycle,
or writes granted in later cycles of the divide, which ``short_dwells`` and
``stale_dwells`` run.

Lost records in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``backpressure`` ends with two cases after a reset:

* Seven short tracked dwells start with ``rec_tready`` low, so records 4
  and 5 are dropped. With the FIFO drained, starts on two consecutive
  samples form records 6 and 7 in consecutive cycles. Record 6 must carry
  the lost flag and a count of 2, and record 7 neither.
* Five aborted records fill the FIFO and drop one, with ``rec_tready`` low.
  Records 6 and 7 are then formed in consecutive cycles, and ``rec_tready``
  is high only in the cycle in which record 6 meets the FIFO (Readings of
  the specification). Record 6 is dropped, and record 7 takes the entry
  that the handshake freed with a count of 2.

Release 4.0 assembled a record with the count of the cycle before, so
record 7 repeated record 6's lost fields in the first case (the failure
above) and carried a count of 1 in the second (``MISMATCH cycle 27796``,
``...2a0700`` due, ``...1a0700`` sent). The step does not reach a saturated
count in consecutive cycles, chains of more than two records, whole records
at their push cycle (the model places them when formed), or a readback
record in the FIFO meanwhile.

The history step of the fourth rule is in Records in consecutive cycles,
and the stale window of the fifth in Changes for the 512-entry derivative.

Bad inputs of the mends
~~~~~~~~~~~~~~~~~~~~~~~

``make bench-cases`` and ``make collision-cases`` ran every case below in
both configurations on the present tree, in the simulator of those
targets, whose draws can put the first failure a cycle away from the
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - bad input, fault
     - first failure, ``contrail_bht``
     - ``contrail_bht_512``
   * - bench_pilot_tag_one_bit.patch: the NCO compares bit 0 of the tag only
     - ``review_pilot``, ``MISMATCH cycle 76321: smp_out sample 10: expected I -354 Q 1 tuser 0, got I -274 Q 224 tuser 0``
     - the same
   * - bench_pilot_tag_three_bits.patch: the NCO compares bits 2:0 of the tag only
     - ``review_pilot``, ``MISMATCH cycle 83847: smp_out sample 4: expected I -354 Q 1 tuser 0, got I -274 Q 224 tuser 0``
     - the same
   * - bench_preset_write_at_start.patch: a write granted in the cycle of a tracked start reaches the preset registers
     - ``order_free_gain``, ``MISMATCH cycle 9167: smp_out sample 2: expected I 462 Q -217 tuser 0, got I -509 Q 33 tuser 0``
     - the same
   * - bench_lost_count_late.patch: the record takes the count of the cycle before
     - ``backpressure``, ``MISMATCH cycle 26780: dwell record: expected 00000000000000000000000000020700, got 000000000000000000000000002a0700``
     - the same
   * - bench_history_timing_word_dropped.patch: no timing word for a record that another follows in the next cycle
     - ``readback``, ``MISMATCH cycle 24359: readback record: expected 80000000000200000000000000000000, got 80c3c008300100000000000000000000``
     - the same at cycle 34202
   * - collision_enable_read_untracked.patch: release 3.1's ``next_tracked``
     - ``read_collisions``, ``MISMATCH cycle 130918: start at cycle 112162, 4 cycles after the handshake of a tracking enable (cycle 112158): expected tracked, as the start 3 cycles after it, but untracked (no record)``
     - the same
   * - collision_shadow_misses_gain_write.patch: the shadow registers miss a host gain write to the next entry
     - ``read_collisions``, ``MISMATCH cycle 46726: smp_out sample 2: expected I 7 Q 20 tuser 0, got I 6 Q -21 tuser 0``
     - the same test at cycle 48152
   * - collision_enable_read_not_waiting.patch: the enable's read on the divide's read waits in ``contrail_bht`` and not in the derivative
     - ``read_collisions``, ``MISMATCH cycle 262302: smp_out sample 2: expected I -8 Q -14 tuser 0, got I 11 Q -12 tuser 0``
     - ``MISMATCH cycle 262185`` (bad inputs above)

The first six but the three-bit tag put a defect back. tests/cases/gate_timing_capture_early.patch
moved to the line of the present timing capture with the same fault, and
``make checker-cases`` catches it at cycle 4146 in ``contrail_bht`` and
4147 in the derivative. The shadow case takes the place of the
mutant ``shadow_stale`` stuck at 0, which no run catches on the present RTL
(Bad inputs for the bench). The last case planted its fault in the
derivative's two-cycle branch alone, and ``make ci`` and ``make signoff``
now run the collision cases on ``contrail_bht`` too, so it also makes
``contrail_bht``'s enable read wait a cycle. The cases of an untracked
start after an enable and after the first enable now change the tracking
term that both configurations share, and fail ``contrail_bht`` at cycles
130918 and 228657 (``uuuussstttttttttt`` after the later and the first
enable). The other collision and bench cases are caught as before.

Runs of the present tree
~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``signoff run signoff/contrail_bht.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/last_contrail_bht``, and
the same with signoff/contrail_bht_512.toml (``--out
build/last_contrail_bht_512``). Every run of both configurations passes, in
the design's own bench and in the extra bench, whose twelve runs now
include ``read_collisions`` in ``contrail_bht`` too. The derivative's
groups pass. Those of ``contrail_bht`` end in
``FAIL`` on tb/pending alone, whose rows for ``read_collisions``, coverage
and mutants list release 3.1's erratum, which no longer fails (``nothing
fails under the pending row``).

.. list-table::
   :header-rows: 1

   * - run
     - cycles, ``contrail_bht``
     - cycles, ``contrail_bht_512``
     - ``plan_entry``
   * - ``workload``
     - 19,936
     - 19,936
     - 2
   * - ``reset``
     - 9,056
     - 9,058
     - 1
   * - ``config_errors``
     - 2,983
     - 3,148
     - 2
   * - ``backpressure``
     - 27,899
     - 27,899
     - 1
   * - ``readback``
     - 24,534
     - 34,389
     - 1
   * - ``review_correlator``
     - 62,762
     - 62,839
     - 1
   * - ``review_predictor``
     - 97,473
     - 145,512
     - 255, 511
   * - ``review_pilot``
     - 82,065
     - 82,065
     - 6
   * - ``short_dwells``
     - 36,614
     - 36,614
     - 5
   * - ``stale_dwells``
     - 141,820
     - 176,202
     - 5
   * - ``order_free_gain``
     - 52,329
     - 52,329
     - 5
   * - ``read_collisions``
     - 275,323
     - 275,127
     - 2

Against release 4.0's tree, ``backpressure`` grew by 1,312 cycles,
``readback`` by 745 (752 in the derivative), ``review_pilot`` by 7,598 and
``order_free_gain`` by 25,636. Every other run kept its count.
``read_collisions`` stands at 69% of the watchdog of 400,000 cycles. The
twelve runs of the sign-off build, started one after another from the
command lines of its log, took 16.8 s together in ``contrail_bht`` and
21.6 s in the derivative, against 17.1 s and 16.7 s for release 4.0's tree
in the same measurement (``--out build/base256`` and ``build/base512``,
where ``contrail_bht``'s ``read_collisions`` stopped at its 25th mismatch).
The load average was below 2. The sign-off command allows 40 s.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 14 18

   * - configuration
     - lines
     - branches
     - all modules
     - control logic
     - survivors
   * - ``contrail_bht``
     - 99.9%, 1,610 of 1,612
     - 99.5%, 780 of 784
     - 27 of 30, two set aside
     - 20 of 20, one set aside
     - predictor.sv:492, register_bank.sv:124, pilot_tracker.sv:514
   * - ``contrail_bht_512``
     - 99.9%, 1,620 of 1,622
     - 99.5%, 784 of 788
     - 27 of 30, two set aside
     - 20 of 20, one set aside
     - the same

The bars are 85% and 70%, and the design's own bench alone catches 90.0%
and 95.0% in both. The lines not reached are predictor.sv:661 and 662, as
before the mends. register_bank.sv:124 and pilot_tracker.sv:514 are the
survivors of release 4.0 (Proofs of the survivors).

predictor.sv:492 is ``shadow_stale`` stuck at 0, which
``order_free_gain`` caught on release 4.0's RTL. The check's proof did not
decide it. By our reading of the predictor it changes no port, and no
prover has checked that. A transfer ends at most four cycles after the
last tracked start in it, and that start's divide holds writes off the
preset registers for five, so no host write or write-back changes them
during a transfer. A tracking enable, which alone ends a divide early,
comes at least two cycles after a tracked start, since another register
packet must clear the enable first, and its read holds the RAMs in the next
cycle, so a write after it reaches the presets only after the transfer. A
preset change that a transfer blocks is therefore a read that lands during
the transfer of a stale start or its restart, whose write-back is
cancelled. Every start before the next read that lands outside a transfer,
which loads the shadow again, is a stale start or a restart too. A probe
that is not kept ran the twelve runs of both configurations with the
mutant's shadow beside the design's: the two differed at 58 transfers, in
``review_predictor`` and ``stale_dwells``, all of dwells whose write-back
was cancelled, and no write-back came from their words. No test was
written for it. With the eight and ten starts of ``review_pilot``, the
default draw on ``contrail_bht`` (``--only mutants``, ``--out build/m256``)
again catches 27 of 30 and 20 of 20 with the same three survivors.

Release 2.0
-----------

Release 2.0 changes the correlator array, the differential combiner and the
peak search for timing at 6.667 ns, and keeps the cycle behaviour at every
port. The bench, its included files and the model are release 1.2's, locked
(``signoff lock`` compares them), and every run passes on the new RTL at the
new period, in the design's own bench and in the extra bench with its
checkers. The bad inputs of tests/cases that patch the correlator array
(``reset_tap_valid.patch``, ``gate_accumulator_open.patch``) were moved to
the changed lines and plant the same faults, and every bad input is still
caught.

We ran the mutant check on the RTL before and after the changes, default
draw. The draw holds the same mutants with the same verdicts, and only the
line numbers of the changed files move (correlator_array.sv 231, 232 and 194
to 235, 236 and 198, differential_combiner.sv 191 to 195, peak_search.sv 114
to 119). The default draw catches 28 of 30 and 20 of 20 (own bench 93.3% and
95.0%) and the second draw (``--seed 2``) 28 of 30 and 20 of 20 (own bench
90.0% and 100%), with the survivors of release 1.2. Coverage by the own bench
is 99.9% of lines and 99.5% of branches. Our equivalence check proves the
placed and the final netlist equal to the new RTL.

Lockstep against release 3.1
----------------------------

The configuration ``contrail_bht`` kept release 3.1's cycle behaviour at
every output port while the RTL took the derivative ``contrail_bht_512``,
until the five mends (Steps for the five RTL mends) changed its function.
``make lockstep`` held it to that and passes at commit 617ac78. Neither
``make signoff`` nor ``make ci`` runs it now. ``make lockstep`` builds the design's own bench around
tests/lockstep/contrail_bht_lockstep.sv, a module ``contrail_bht`` with the
design's ports that holds two copies of the design: the working tree's RTL,
whose top a copy in build/checks/lockstep renames ``contrail_bht_work``, and
release 3.1's RTL, written there by ``git archive`` of commit 0ca3839 and
built from that commit's design.json with every module renamed
``release_3_1_...``. Both take the same inputs in every cycle and the kit's
models of the clock gate cell and the SRAMs. The bench sees the working
tree's outputs. Until release 3.1 the other copy was release 3.0's (commit
adc7723), with the same cycles compared on every run.

At every rising and every falling clock edge from the first edge after the
bench first drives ``rst_n`` low (cycle 0, and cycle 6 in ``reset``), the
wrapper compares the two copies' eight output ports, all 360 bits, with
``!==``, so an X or Z on one side only is a mismatch. Its cycle numbers are
the bench's. The first ten mismatches are reported with ``$error`` (``LOCKSTEP
MISMATCH``, with the port, the cycle, the edge and both values), and every run
ends with a ``LOCKSTEP`` line of compared cycles and mismatches. Every run of
design.json's list runs, three at a time on 4 threads each, and each must exit
0, end in ``BENCH PASS`` and compare at least one cycle without a mismatch.
A run that tb/pending lists as a miss of the bench (``read_collisions``, the
erratum of release 3.1) may end in its ``BENCH FAIL`` verdict instead, and
must still compare every cycle without a mismatch.
The target fails with a message, and never skips, when the clone lacks commit
0ca3839, so it runs in ``make signoff`` and not in ``make ci``.

With the working tree's RTL equal to release 3.1's, every run passed (cycles
compared, each at both edges): ``workload`` 19,940, ``reset`` 9,049,
``config_errors`` 2,878, ``backpressure`` 26,586, ``readback`` 17,275,
``review_correlator`` 62,761, ``review_predictor`` 87,358, ``review_pilot``
74,466, ``short_dwells`` 36,368, ``stale_dwells`` 141,915 and
``order_free_gain`` 26,692. The eleven runs took 4.5 to 5.7 s. On the tree
of release 4.0, whose RTL carries the derivative, all twelve runs are equal
to release 3.1's at every port: the eleven with the same cycles (``config_errors``
2,982, ``readback`` 23,788 and ``review_predictor`` 97,472 after their new
steps) and ``read_collisions`` over 251,899 cycles, which ends in ``BENCH
FAIL`` on both RTLs alike at the bench's limit of mismatches (``make
lockstep`` on the tree with the steps for review rows R1 and R3).

``make lockstep-bad`` applies each tests/cases/lockstep_*.patch to a copy of
the working tree's RTL and must see the run that its ``Test:`` line names fail
with a mismatch:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - planted difference
     - first mismatch
   * - tests/cases/lockstep_first_sample_lsb.patch, ``workload``: bit 0 of
       ``smp_out_tdata`` inverted on a dwell's first sample when both its
       parts are negative
     - ``smp_out_tdata at cycle 2719, falling edge: working tree fe7ff9,
       release 3.1 fe7ff8``, and again at cycle 14173 (4 mismatches). The
       bench fails too (``MISMATCH cycle 2719: smp_out sample 0``).
   * - tests/cases/lockstep_readback_late.patch, ``readback``: the readback
       record with 0x3400 in bits 79:64 enters the FIFO one cycle late
     - ``rec_tdata at cycle 15862, falling edge: working tree
       80000000000233010000000000000000, release 3.1
       80000000000234000000000000000000``. Every readback after it moves a
       cycle (408 cycles differ). The bench passes, since it bounds a
       readback record's handover only.

The two cases took 1.7 to 2.2 s.

The lockstep sees only what the bench drives. ``scan_en`` and ``scan_mode``
stay low in every run, so the clock gates' test enable and the scan path are
not compared, and ``scan_out`` is a constant 0 in both copies. It compares the
ports, not the registers, so a difference that no run carries to a port is not
seen, and a port that is X in both copies at once counts as equal. Cycles
before the first reset are not compared (cycles 0 to 5 of ``reset``), nor is
the rising edge after the bench's last cycle. Only the default
``NUM_OFFSETS`` of 32 is built.

Release 3.1's configuration
---------------------------

Through release 4.0 the RTL, bench and model changed for the derivative
``contrail_bht_512``, and ``contrail_bht`` had to stay release 3.1's (commit
0ca3839). Release 4.1 changes its function, so the fingerprint is now
release 4.1's and the other checks below leave ``make signoff``; they pass
at commit 617ac78. Beside the lockstep above, four checks showed it. ``check-fingerprint`` runs in ``make
ci`` and ``make signoff``; the others need the commit in the history and run
in ``make signoff`` only. The results are those of the tree that added them,
whose RTL equals release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - target
     - what it compares
     - bad input
     - result
   * - ``check-fingerprint``
     - build/flow/synth.v against tests/netlist/contrail_bht.fingerprint,
       which scripts/netlist_fingerprint.py wrote from release 3.1's
       synthesis: the cell count of each type and a structural hash of the
       connectivity. The hash reads no net name and no instance name that
       the synthesizer invents. It refines labels, in the manner of Weisfeiler and
       Lehman, from the cell types and pins, the port bits and the
       registers and clock gates named in the RTL. A macro starts from its
       cell type alone, since its name holds its wrapper's generate branch.
       The netlist's md5
       is shown and not compared. The same netlist with every invented name
       renumbered (tests/netlist/renumbered.sed) must pass.
     - tests/cases/fingerprint_cell.sed (one NAND2 made a NOR2) and
       fingerprint_structure.sed (one register's D pin moved onto
       ``rec_tready``)
     - pass: 35,852 cells of 49 types and release 3.1's structure. The md5
       differs, since the four single-port macros' names gain the wrapper's
       generate branch (``u_state_ram.g_256.u_macro``). The cell case fails
       on two counts and the structure, the connection case on the structure
       alone. 9 s
   * - ``release-3-1-bench``
     - release 3.1's tb, model and design.json, taken by ``git archive``,
       every run of its list. The runs use the working tree's RTL in
       Verilator with the sign-off command's bench options, and
       build/flow/final.v in the simulator with the kit's cell models. Each run must
       end in ``BENCH PASS``.
     - tests/cases/release_bench_record_locked.patch: the locked flag of the
       record with sequence number 5 inverted
     - 11 of 11 runs pass on each. The case fails ``workload`` with a
       dwell record mismatch at cycle 17839. 35 s
   * - ``equivalence-3-1``
     - the equivalence checker proves release 3.1's RTL, synthesized in its own tree
       (build/release_3_1), equal to the working tree's RTL as reference.
       It uses the placed netlist's job: ``scan_out`` off both, ``scan_en``
       and ``scan_mode`` low. The four single-port macros of release 3.1's
       netlist first take the names of the wrapper's generate branch
       (``u_state_ram.g_256.u_macro``), and the map must meet exactly four,
       so that every macro pairs by name. Only exit 0 passes.
     - the working tree's RTL with tests/cases/lockstep_first_sample_lsb.patch,
       which must end in exit 1
     - EQUIVALENT (exit 0). The case ends in exit 1 on ``smp_out_tdata[0]``.
       28 s, and 33 s more for the release's synthesis. Without the name map
       the proof still passed, but the case ended undecided (exit 2, a
       difference under a guessed pairing of the unpaired macros), so the
       map is part of the check
   * - ``check-release-3-1-layout``
     - release 3.1's final GDS and DEF, built on from its synthesis by the
       release's own make in build/release_3_1, against build/flow's.
       scripts/compare_gds.py XORs every layer in KLayout's Python and needs
       the same top cell and layers, an empty XOR on each and the same
       texts. The final DEFs must be equal line for line once
       ``.g_256.u_macro`` is mapped back to ``.u_macro``, and the map must
       meet exactly the four single-port macros.
     - tests/cases/release_layout_moved_strap.py (the working GDS with one
       TopMetal1 strap moved 2 um east and north) and
       release_layout_flipped_cell.sed (one flip-flop of the final DEF
       flipped)
     - pass: 42 layers, every XOR empty and every text equal, and the DEFs
       identical once mapped (914,048 lines). The strap case fails on
       ``TopMetal1.drawing``, the DEF case at its line. 113 s, and 391 s
       more for the release's layout

The synthesizer wrote the same netlist, byte for byte, in four syntheses of release
3.1's RTL, in the working tree, in two ``git archive`` copies and in
build/release_3_1. Verilator does not run a netlist on the kit's cell
models: on the synthesized netlist ``sb_out`` came out a cycle early in
every run. The netlist therefore runs in the simulator, as the workload activity
does. The RTL runs in Verilator with the kit's model of the clock gate cell,
where the sign-off command writes its own from the Liberty.

We ran ``make check-release-3-1-layout`` with both layouts built from an
empty build folder, one after the other, at 4 threads on a machine that other
jobs shared. The working tree's ``make gds`` took 361 s, and release 3.1's
tree 35 s for synthesis and 356 s on to its GDS. The report gives every
layer's shape count in each file, its XOR and its texts. Some of its lines::

                                          shapes                                  texts
  layer                  GDS         release 3.1   working tree      XOR    release 3.1   working tree  one only
  Metal1.drawing         8/0             3408603        3408603        0              0              0         0
  Metal2.drawing         10/0            1723387        1723387        0              0              0         0
  TEXT.drawing           63/0                  0              0        0        1095970        1095970         0
  TopMetal1.drawing      126/0              4181           4181        0              0              0         0

  PASS layout: top cell contrail_bht, the same 42 layers, every layer's XOR empty and every text equal

The two GDS files still differ in bytes, through the instance names that the
DEF reader keeps as a property, which no XOR reads. 828 of the 439,294
instances in the top cell carry other names: the four macros and 824 tie
cells that the layout flow named after them. The DEF map changes the same 828
names on 2,137 lines. The thirteen stage DEFs from floorplan to fill,
compared by hand with scripts/compare_def.py, are identical as well. The
rebuilt release holds 47,074 cells besides the six SRAMs and the fill cells,
the count of placed cells that the release record gives for run 37. That is
the only figure of run 37 we compared, since its GDS is not kept.

The moved strap fails with ``TopMetal1.drawing (126/0): the XOR holds 1
polygon within (1679.800, 5.560) to (1683.800, 1129.070) um``. The strap is
drawn twice in the top cell, as a path and as a box, so only the moved copy's
part outside the other one shows. For the same reason the XOR would not see a
shape removed where an equal one remains, since it compares merged
geometry. The flipped flip-flop fails at line 86493
(``spare_c0_r0_sdfrbpq_0``, N to FN).

The check lists the instance names without judging them, and does not compare
shape properties or the sizes and orientations of texts. Both layouts come from the tools installed now, so a change of
those tools would move both alike. ``make signoff`` has not yet been run with
the check in it.

Mutation check
--------------

The sign-off mutant check counts the design's own bench at a release and the
extra bench only outside one. For release 1.2 we ran it with the default draw
and with ``--seed 2``, with the bench of release 1.2, on release 1.1's RTL (this
tree) and on release 1.2's RTL (a copy of this tree with the predictor's
short-dwell change applied)::

    signoff run signoff/contrail_bht.toml --only bench,mutants --out build/so_mut
    signoff run signoff/contrail_bht.toml --only bench,mutants --seed 2 --out build/so_mut_seed2

The runs of release 1.2's RTL wrote ``so_mut_r12`` and ``so_mut_r12_seed2``,
and the runs of release 1.1's RTL with release 1.1's bench, before the new
steps, wrote ``so_mut_base`` and ``so_mut_base_seed2``. The bars are 26 of 30
and 14 of 20.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 18 38

   * - RTL, bench, draw (run)
     - all modules
     - control logic
     - by the design's own bench alone
     - survivors
   * - 3.1, default (run 37's sign-off)
     - 28 of 30
     - 20 of 20
     - 28 of 30 and 19 of 20
     - register_bank.sv:119, pilot_tracker.sv:514
   * - 3.1, second (``so_mut2``)
     - 29 of 30
     - 20 of 20
     - 28 of 30 and 20 of 20
     - angle_estimator.sv:201
   * - 1.1, bench 1.2, default (``so_mut``)
     - 28 of 30
     - 20 of 20
     - 28 of 30 and 19 of 20
     - register_bank.sv:119, pilot_tracker.sv:454
   * - 1.1, bench 1.2, second (``so_mut_seed2``)
     - 28 of 30
     - 20 of 20
     - 27 of 30 and 20 of 20
     - angle_estimator.sv:201, pilot_tracker.sv:429
   * - 1.2, bench 1.2, default (``so_mut_r12``)
     - 28 of 30
     - 20 of 20
     - 28 of 30 and 19 of 20
     - register_bank.sv:119, pilot_tracker.sv:454
   * - 1.2, bench 1.2, second (``so_mut_r12_seed2``)
     - 28 of 30
     - 20 of 20
     - 27 of 30 and 20 of 20
     - angle_estimator.sv:201, pilot_tracker.sv:429
   * - 1.1, bench 1.1, default (``so_mut_base``)
     - 27 of 30
     - 20 of 20
     - 27 of 30 and 19 of 20
     - register_bank.sv:119, pilot_tracker.sv:454, config_parser.sv:150
   * - 1.1, bench 1.1, second (``so_mut_base_seed2``)
     - 28 of 30
     - 19 of 20
     - 27 of 30 and 19 of 20
     - angle_estimator.sv:201, pilot_tracker.sv:429, record_output.sv:126
   * - 1.0, default (release 1.0)
     - 29 of 30
     - 20 of 20
     - 27 of 30 and 19 of 20
     - pilot_tracker.sv:408
   * - 1.0, second (release 1.0)
     - 28 of 30
     - 20 of 20
     - 28 of 30 and 20 of 20
     - angle_estimator.sv:178, pilot_tracker.sv:383

Release 3.1's rows come from the whole sign-off run on run 37 and from
``signoff run signoff/contrail_bht.toml --only mutants --seed 2 --out
build/so_mut2`` on the same tree. Its stage gates move the phase error sum
from pilot_tracker.sv:454 to 514; the survivors are release 3.0's, and the
mutants that the draws put on the three changed units were all caught. The
second draw's survivor pilot_tracker.sv:429 of earlier releases is not drawn
again.

The default draw on release 1.1 with its own bench matches run 17's sign-off
run. Release 1.2's change moves the predictor's lines by one to eight, and
the control draw takes predictor.sv:481 (``tracked_start`` stuck at 1 in
``current_cancel``, caught by ``review_predictor``) in place of
sosf_reference.sv:41. The other mutants and verdicts are those of release
1.1. In every run the check set aside three mutants of the default draw and
one of the second by its RAM and scan rules, and it proved two of the second
draw equivalent (register_bank.sv:51, and record_output.sv:160, a record
entry that lost its reset behind a gate that the reset opens).

One mutant of each draw is caught only by the extra bench, whose gate
checkers see clock gate enables: predictor.sv:188 (189 in release 1.2),
``track_start`` stuck at 1 in the predictor's unit gate enable, in the control
draw of the default seed, and predictor.sv:648 (656), ``~rst_n`` inverted in
the write-back gate's enable, in the second draw over all modules. Both only
open a gate more often, the design's own bench passes on both, and the
figures by the design's own bench alone stay one below the others there.

The mutant check simulates a flattened netlist, so the checkers that the
extra bench binds into units (the reset checks, the 96 register group gate
checks and the stage compares) are not there. Only the checker in the gate
cells, which keeps the five unit gates' idle cycles, takes part.

These survivors of release 1.1 now fail a run of the design's own bench:

.. list-table::
   :header-rows: 1
   :widths: 38 37 25

   * - mutant
     - what it breaks
     - caught by
   * - config_parser.sv:150, ``phase == HEADER`` stuck at 1 in ``readback_start`` (default draw)
     - a data word whose command field reads READ_HISTORY starts a readback
     - ``config_errors``, data words that read as a header
   * - record_output.sv:126, ``valid_shifted[1]`` stuck at 0 in ``load_shifted`` (second draw)
     - a record pushed into a FIFO of three in the cycle of a handshake is lost
     - ``backpressure``, handshakes around a push

The survivors that remain change no port:

* pilot_tracker.sv:454 (default draw). The change is bit 0 of the
  ``arctangent(9, late_positive[0])`` term inverted, the B input of the third
  adder of the sum that starts on line 454 (the mutated netlist of the check
  shows it). The term is odd in both signs, so the mutant takes 1 off the sum
  whose bits 31:16 ``error`` loads. Release 1.0's pilot_tracker.sv:408 took 1
  off the same sum, and the argument given for it below is now proved by a
  tool (Proofs of the survivors).
* register_bank.sv:119 (default draw), ``nco_frequency`` never reset, and
  pilot_tracker.sv:429 (second draw), ``late_x_tenth`` never reset. Each
  register sits behind a gate that is open while the reset is low, so it
  takes its data at the first clock edge in reset, and every reset has such
  an edge, since the reset synchronizer holds the block's reset for two edges
  after ``rst_n`` rises. The data are 0 by then (the parser's write data, and
  the tenth of an x that the reset cleared), and each register is read only by
  registers that the same reset holds (``dwell_frequency`` of sample_input
  through the predictor, and the pilot tracker's ``error``). Both are proved
  below. The ``reset`` run now also checks every register word after a reset
  at the ports against the model, and a copy of the RTL that keeps THRESHOLD
  through a reset fails it (Bad inputs for the bench). The mutant
  register_bank.sv:119 passes that step, as it must. The extra bench keeps
  its check of the register bank's words at every edge in reset, which sees
  the mutant on the RTL.
* angle_estimator.sv:201 (second draw), ``iterating`` stuck at 1 in
  ``angle_valid``. This is release 1.0's angle_estimator.sv:178, whose
  argument is given below. The RTL around it has not changed since, and it
  was not run through a prover.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` runs three proofs with SymbiYosys, by k-induction with
the Z3 solver, one clock phase a step. One of them covers the pilot tracker's
32-bit error sum, and the installed Yices can pass a false property on wide
sums, so every proof runs on Z3. Each unit runs from a reset with
every input free and a reset again at any time, and the kit's clock gate is
modelled as a latch and an AND gate (tests/formal). Each proof passed in
about a second, and each fails on its bad input with a counterexample from
reset:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - proof
     - what it shows
     - bad input, failing step
   * - ``pilot_error_carry`` (depth 6)
     - pilot_tracker.sv:454: in every reachable state of the pilot tracker,
       the mutant's phase error sum and the design's agree in bits 31:16
     - tests/cases/proof_pilot_offset.patch, step 1
   * - ``register_frequency_reset`` (depth 8)
     - register_bank.sv:119: behind the reset synchronizer and the parser, the
       mutant's ``nco_frequency`` equals the design's whenever the block is
       out of reset
     - tests/cases/proof_frequency_gate_closed.patch, step 5
   * - ``pilot_late_reset`` (depth 8)
     - pilot_tracker.sv:429: behind the reset synchronizer, the mutant's
       ``late_x_tenth`` equals the design's whenever the block is out of reset
     - tests/cases/proof_tracker_gate_closed.patch, step 5

The two reset proofs model the mutant's register beside the design's, on
the same gated clock and data without the reset, as the mutant check builds
it. Their bad inputs leave the gate closed in reset, so the register keeps its
old value through a reset.

For pilot_tracker.sv:454 the induction rests on the reachable low 16 bits
of the stage angles. The early angle is a quarter turn plus or minus A[0], so
its low 29 bits are 0, and each later stage adds three signed terms to its
input or still holds 0 from reset. The sum's low 16 bits are then never 0,
and taking 1 off never borrows into bit 16. The mutant differs from the RTL
only in that term, so from the same reset it loads the same ``error`` at every
edge, and every register and port follows the same values. The offset of the
bad input makes the low bits 0 in the reset state.

The equivalence checker did not decide the mutant, so ``make
mutant-equivalence`` fails and stays out of make ci. The target synthesizes
the mutated copy (tests/cases/mutant_pilot_tracker_514.patch, which release
3.1's stage gates moved from line 454) and compares that netlist with the
RTL at the ports, held in functional mode as for the placed netlist. On
release 3.0's RTL the checker gave no answer after 9 minutes, and again
after 41 minutes with the reset named (``rst_n`` low for 4 cycles). On
release 3.1's RTL it gave no answer after 6 minutes 46 seconds; the run with
the reset named was not repeated there. In every run it found no relation
between the registers under which the 16 next-state bits of ``error``
agree, since they agree only on values of ``late_angle`` that a
run can reach. Its lines are kept with the tools (Tools, Notes). An
earlier attempt on the A[8] term, taken for the mutant by mistake, also
gave no answer, for the block and for the pilot tracker alone.

The tables below are release 1.0's. Their line numbers are those of its RTL
(commit dc5d19f).

These mutants survived earlier runs and now fail a run:

.. list-table::
   :header-rows: 1
   :widths: 38 37 25

   * - mutant
     - what it breaks
     - caught by
   * - correlator_array.sv:62, ``~rst_n`` inverted in the clock gate enable
     - the array's gate is closed in reset and open in every cycle out of it
     - array gate check, ``config_errors`` of the extra bench
   * - predictor.sv:173, ``track_start`` stuck at 1 in the clock gate enable
     - the predictor's clock never stops
     - predictor gate check, ``config_errors`` of the extra bench
   * - correlator_array.sv:137, ``tap_valid`` never reset
     - the chip flags of a window cut by a reset stay set and keep the array's clock running
     - array gate check, ``reset`` of the extra bench
   * - predictor.sv:332, ``shadow_stale`` stuck at 0
     - a tracked dwell that starts 6 to 9 cycles after the one before is updated from other words than it ran with
     - ``review_predictor``, short tracked dwells
   * - clock_gate.sv:9, the array's clock inverted at its gate (second draw)
     - every record leaves one cycle early
     - exact handover cycle, ``config_errors``
   * - peak_search.sv:102, ``~dwell_start`` stuck at 1 in ``peak_done``
     - a dwell start in the cycle the peak search ends leaves a second estimate
     - ``review_correlator``, dwell starts after the window
   * - sample_input.sv:85, ``start_now`` stuck at 1 for the dwell frequency
     - the NCO takes the next entry's frequency word when sample 1 comes late
     - ``review_predictor``, gaps before sample 1
   * - correlator_array.sv:148, one ``tap_negate`` bit shifts in gaps (second draw)
     - a chip's sign moves to its neighbour during a gap in the window
     - ``review_correlator``, gaps every 37 samples
   * - pilot_tracker.sv:174, 179 and 218 (second draw)
     - field positions of formats 3, 4 and 5, and a pilot symbol counted in a gap
     - ``review_pilot``, every format and gaps inside a field
   * - predictor.sv:423 of release 4.0's default draw, ``shadow_stale`` stuck at 0
     - a restart 2 to 5 cycles after a start whose gain word reached the preset registers in the cycle before it runs its update on the old gains and gap
     - ``order_free_gain`` on release 4.0's RTL. The present RTL keeps that write off the preset registers, and no run catches the mutant (Bad inputs for the bench)

The three survivors change no port in any cycle. The check's own proof did not
decide them within its time limit, so we give ours, which are by reading the
RTL and were not run through a prover.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port can show it
   * - pilot_tracker.sv:408, bit 0 of the A[7] and A[8] term inverted
     - The term lowers the 32-bit error ``e`` by one. ``e`` is a sum of
       plus or minus A[0] to A[11], a multiple of 2^30 and -2^29, and over all
       4,096 direction patterns its low 16 bits lie between 76 and 65,460. The
       change therefore never reaches ``e16``.
   * - pilot_tracker.sv:383, ``late_x_tenth`` never reset
     - ``late_x_tenth`` and ``late_valid`` load at the same edges of the
       tracker's gated clock, and ``late_valid`` is reset. Whenever
       ``late_valid`` is high, ``late_x_tenth`` was loaded with it from the
       same unmutated stage, so the two designs agree on it. It reaches only
       ``error``, which loads with ``error_valid``, and ``error`` reaches only
       ``correction``, which loads with ``correction_valid``. The NCO adds the
       correction only while ``correction_valid`` is high, so a stale value is
       never used. The mutant does break the reset rule, since the register
       clears at the first edge in reset and not at once, and the reset-value
       check of the extra bench catches it in the RTL (see below). The mutant
       check simulates a flattened netlist without the unit, so the check
       cannot reach it there.
   * - angle_estimator.sv:178, ``iterating`` stuck at 1 in ``angle_valid``
     - ``angle_second_vector`` loads ``busy & second_vector`` at the edge where
       ``angle_valid`` loads, and ``busy`` makes ``iterating`` high, so the
       designs agree on ``angle_valid`` whenever ``angle_second_vector`` is
       high. ``frequency_load`` and ``done`` need it high and are therefore
       equal. Every estimate runs without a break from the load of D(kp). In
       the next cycle ``angle`` is loaded from its quarter turn and the first
       directions, not from its old value, and from then on both designs load
       ``angle`` in every cycle of the run, so it agrees wherever
       ``frequency`` or an estimate reads it. A dwell start ends a run before
       ``done``, and its aborted estimate carries a phase of 0. Outside the estimate cycle only the predictor's first update stage
       loads the phase, and that stage's data reach the write-back only
       through stages that load with their valid flags.

Bad inputs for the bench
------------------------

tests/cases/bench_bad_dut.sv is a stand-in for the design that passes the
soft bits through and does nothing else. Built in place of the RTL, it must
make every run fail. The ``workload`` run fails on it at its first dwell
(``smp_out_tvalid low, sample 0 due``).

The checks added for the clock gates, the reset values, the short tracked
dwells, the short dwells of 1 to 5 cycles and the record's handover cycle
were each seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - first failure
   * - tests/cases/reset_late_x_tenth.patch on a copy of rtl/, ``reset`` of the extra bench
     - ``MISMATCH cycle 7: ...u_pilot_tracker.pilot_reset_check: phase error stages not cleared in reset (late x xxx)``
   * - tests/cases/reset_tap_valid.patch on a copy of rtl/, ``reset`` of the extra bench
     - ``MISMATCH cycle 475: ...u_correlator_array.array_reset_check: chip flags not cleared in reset (valid aaaaaaaa)``
   * - mutant correlator_array.sv:62 of the default draw, ``config_errors`` of the extra bench
     - ``MISMATCH cycle 1: clock gate ...u_correlator_array.u_clock_gate.u_cell.gate_checker closed in reset (cycle 0)``
   * - mutant correlator_array.sv:137 of the default draw, ``reset`` of the extra bench
     - ``MISMATCH cycle 1551: clock gate ...u_correlator_array.u_clock_gate.u_cell.gate_checker open in an idle cycle (cycle 1550)``
   * - mutant predictor.sv:173 of the default draw, ``config_errors`` of the extra bench
     - ``MISMATCH cycle 70: clock gate ...u_predictor.u_clock_gate.u_cell.gate_checker open in an idle cycle (cycle 69)``
   * - mutant predictor.sv:332 of the default draw, ``review_predictor``
     - ``MISMATCH cycle 84667: smp_out sample 2: expected I 266 Q -424 tuser 0, got I 397 Q 304 tuser 0``
   * - mutant clock_gate.sv:9 of the second draw, ``config_errors``
     - ``MISMATCH cycle 950: record handed over 30 cycles after the window's last sample, not 31``
   * - release 1.1's rtl/predictor.sv, ``short_dwells``
     - ``MISMATCH cycle 23580: smp_out sample 2: expected I 274 Q -224 tuser 0, got I 85 Q 343 tuser 0``
   * - release 1.1's rtl/predictor.sv, ``short_dwells`` of the extra bench
     - ``MISMATCH cycle 4262: clock gate contrail_bht_tb.dut.u_predictor.u_pipeline_gate open in an idle cycle (cycle 4261)``
   * - the short-dwell fix without its dropped estimate, ``short_dwells``
     - ``MISMATCH cycle 23580: smp_out sample 2: expected I 274 Q -224 tuser 0, got I 85 Q 343 tuser 0``
   * - the short-dwell fix without its dropped estimate, ``short_dwells`` without the cases of an update in the pipeline
     - ``MISMATCH cycle 24860: smp_out sample 2: expected I -173 Q -474 tuser 0, got I -334 Q -378 tuser 0``
   * - the short-dwell fix without the restart's write-back cancel, ``short_dwells``
     - ``MISMATCH cycle 30867: smp_out sample 2: expected I 477 Q -150 tuser 0, got I 495 Q -72 tuser 0``
   * - release 1.2's rtl/predictor.sv, ``stale_dwells``
     - ``MISMATCH cycle 8451: smp_out sample 2: expected I 93 Q 488 tuser 0, got I -485 Q -109 tuser 0``

In the first row the update of entry 1's aborted dwell, still in the
predictor when the short dwell of entry 2 ended, went to entry 2 (where the
restart's write-back later replaced it), and entry 1 kept its old state
(``01ceac00010649fd`` against the model's ``01ceac00009c9bdd``), which its
next visit shows at sample 2. In the last row the stale start at cycle 4257,
6 cycles after entry 0's start, took entry 1 with entry 0's words
(``014f6a0007f16150``) and locked. Release 1.2's predictor wrote its update
(``016f6a0006582fc0``, which carries entry 0's rate) to entry 1, where the
model keeps ``01a0d2fff56180bc``, and entry 1's next visit shows it at sample
2. Against the changed model, release 1.2's predictor also fails
``short_dwells`` and ``review_predictor``, whose stale starts are now
cancelled. The stimulus checks of short dwells (a dwell under 16 samples
outside the five cycles, a dwell start 10 cycles after a write that sets
``track_enable``) were seen to fail once each in a probe run that is not
kept.

With the stale start's write-back cancelled, the mutant predictor.sv:332 of
the table no longer fails. In a probe on the fixed predictor it passed
``review_predictor``, ``short_dwells`` and ``stale_dwells`` (also with the
restarts after the landed read), since the only updates that it changed were
those of stale starts. The run ``order_free_gain`` was added for it and
caught it again on release 4.0's RTL (predictor.sv:423 in the mutant table
and the bad inputs).

The register group gate checkers and the stage compares were seen to fail on
these copies of rtl/, each with the ``reset`` run of the extra bench or the
run that its ``Test:`` line names (``make checker-cases``, which also runs
that run on the RTL):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - first failure
   * - tests/cases/gate_accumulator_open.patch
     - ``MISMATCH cycle 185: clock gate contrail_bht_tb.dut.u_correlator_array.g_offset[5].u_accumulator_gate open in an idle cycle (cycle 184)``
   * - tests/cases/gate_fifo_entry_open.patch
     - ``MISMATCH cycle 1205: clock gate contrail_bht_tb.dut.u_record_output.g_entry[2].u_entry_gate open in an idle cycle (cycle 1204)``
   * - tests/cases/gate_output_early.patch
     - ``MISMATCH cycle 18: clock gate contrail_bht_tb.dut.u_derotator.u_output_gate open in an idle cycle, 1 cycle earlier (cycle 17)``
   * - tests/cases/gate_product_early.patch
     - ``MISMATCH cycle 240: clock gate contrail_bht_tb.dut.u_differential_combiner.u_product_gate open in an idle cycle (cycle 239)``
   * - tests/cases/gate_timing_capture_early.patch
     - ``MISMATCH cycle 4147: clock gate contrail_bht_tb.dut.u_history_port.u_timing_capture_gate open in an idle cycle (cycle 4146)``
   * - tests/cases/gate_error_early.patch, ``workload``
     - ``MISMATCH cycle 1894: clock gate contrail_bht_tb.dut.u_pilot_tracker.u_error_gate open in an idle cycle (cycle 1893)``
   * - tests/cases/stale_update_segment_zero.patch
     - ``MISMATCH cycle 244: gated register stale: contrail_bht_tb.dut.u_differential_combiner.u_update_gate registers hold 0000000000000000000, an ungated copy 000058602c8xxxxxxxx (cycle 243)``
   * - tests/cases/stale_phase_capture_late.patch
     - ``MISMATCH cycle 4148: gated register stale: contrail_bht_tb.dut.u_history_port.u_phase_capture_gate registers hold 0000000000000000, an ungated copy ffe47c720000082f (cycle 4147)``
   * - tests/cases/stale_turn_late.patch, ``workload``
     - ``MISMATCH cycle 1892: gated register stale: contrail_bht_tb.dut.u_pilot_tracker.u_turn_gate registers hold 00000000000, an ungated copy b01918ffef8 (cycle 1891)``

The three new gate cases open a gate in an idle cycle as well as in its own,
so the stage's registers still load when they must and no compare fails. The
update case keeps its gate closed for a dump of segment 0 and never opens it
in an idle cycle, and all 25 failures before the run stops are compares. The
other two stale cases gate a stage with the wrong valid flag, so their gates
are also seen open in idle cycles, and the bench's own checks fail as well
(readback records in the phase capture case, output samples in the turn
case).

The reset patch of the pilot tracker was moved to the gated late stage of
release 3.1 and keeps its fault. It fails at cycle 7, the first reset, where
the simulator's registers still hold X. No pilot field reaches the late stage
in the ``reset`` run, so the register never holds another value there, and a
two-state simulator would not see the fault in that run. In ``make
checker-cases`` tests/cases/reset_tap_valid.patch now fails at cycle 7 too
(``valid xxxxxxxX``), and not at the cycle in its row above.

The other patched copies were built with the simulator and run by hand. Their
commands are not part of make ci.

The steps added for release 1.2 and for the stale start were seen to fail on
these copies of rtl/, each with the design's own bench and the run that its
``Test:`` line names (``make bench-cases``, which also runs them on the RTL):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - first failure
   * - tests/cases/bench_parser_header_in_data.patch, ``config_errors``
     - ``MISMATCH cycle 1062: unexpected readback record 80c3c010ab000000ffe47c720000082f``
   * - tests/cases/bench_threshold_kept_in_reset.patch, ``reset``
     - ``MISMATCH cycle 8218: dwell record: expected 7ff23e390000041780c3c01890010000, got 7ff23e390000041780c3c01890000000``
   * - tests/cases/bench_fifo_push_lost_on_pop.patch, ``backpressure``
     - ``MISMATCH cycle 25605: 1 dwell records and 0 readback records still due after 4000 cycles``
   * - tests/cases/bench_stale_window_short.patch, ``stale_dwells``
     - ``MISMATCH cycle 23132: smp_out sample 2: expected I 4 Q -1 tuser 0, got I -1 Q 4 tuser 0``

The FIFO case is found only when the drain after its handshake runs out of
time, about 4,000 cycles after the lost record. The stale-window case ends
the read's in-flight span a cycle early, so the stale start 9 cycles after
entry 0's start (cycle 18948) writes its update to entry 1, whose next visit
shows it. In a probe, a copy that keeps ``nco_frequency`` through a reset
failed the new ``reset`` step too (first there at cycle 7559), after an
earlier step of the run had failed.

The shadow-stale case was the mutant ``shadow_stale`` stuck at 0
(predictor.sv:423 of release 4.0's default draw). Without the term the
shadow registers do not take the preset words in the cycle after a transfer
that blocked a preset change. ``order_free_gain`` caught it on release 4.0's
RTL, where a gain write reached the preset registers in the cycle of the
entry's start and the restart ran its update on the old gains and gap. The
present RTL keeps a write in that cycle off the preset registers, and the
copy passed all twelve runs of both configurations in a probe that is not
kept. By our reading of the predictor, which no prover has checked, a
preset change can now meet a transfer only where a stale start's read
lands, and the write-back of a stale start and of its restarts is
cancelled, so the shadow words that the mutant leaves never reach an
entry. The case now keeps the shadow registers from following a host gain
write to the next entry (Steps for the five RTL mends).

The formal proofs of the survivors fail on their own bad inputs (Mutation
check, Proofs of the survivors).

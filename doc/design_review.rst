Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it and who looked for faults they could show with a
concrete case. A second reading of the plan added five cases (rows 17 to 21), release
1.1 was reviewed again (rows G1 to G5), and so were the short-dwell change of
release 1.2 (rows S1 to S9), release 3.0's floorplan (rows F1 to F12) and
release 3.1's power plan (rows P1 to P5).
Each row gives the failing case, its severity, the fix that went into the
specification, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - First window after reset: the dump of offset 0, segment 0 reads segment address 192 and D(0), neither written, so the record is unknown. Later dwells start D(k) from the previous dwell, so an SOSF at offset 10 then 30 gives 10 twice.
     - high
     - Segment 0 writes S only, segment 1 writes the product into D without reading it, read-modify-write from segment 2.
     - ``review_correlator`` (two dwells after reset, offsets 10 then 30); four-state simulation with unknown RAM contents
   * - 2
     - A dwell start in the first cycle after reset reads the state and gain RAMs before the plan is loaded and puts unknown values into the NCO words and the window.
     - high
     - Tracking enable, cleared by reset and set by configuration. No RAM read before it.
     - ``review_predictor``; four-state simulation with a dwell start in the first cycle after reset
   * - 3
     - The record latency table left out the input and derotator (K + 27, not K + 30), and a 256-word readback started before an SOSF end delayed its record to about 250 cycles.
     - high
     - Table corrected to K + 30 with 10 spare. Dwell records have strict priority and a type bit, readback pauses.
     - ``readback`` (readback overlapping the SOSF end at its start, middle and end); ``workload`` prints ``record_latency_cycles``
   * - 4
     - pi/2-BPSK SOSF symbols lie on the diagonals, so against a 1, j, -1, -j reference every correlation is rotated by +45 degrees and the phase estimate is off by 2^29.
     - high
     - Reference chips rotated by -45 degrees. The phase estimates subtract 2^29.
     - ``review_pilot`` (carrier phase 0 and 90 degrees, record phase against the model)
   * - 5
     - 196 stage-2 flip-flops fill 92 to 116% of the 100 um strip free of macros along the north edge.
     - high
     - Stage 2 in the corridor from the north edge down to the inner row's south halo, stage 1 in its south part, under 40% density.
     - floorplan check after placement (both stages under 40%); ``sb_in`` and ``sb_out`` met in the routed sign-off timing
   * - 6
     - A pilot correction still in flight when a dwell start arrives is added to the new beam's phase.
     - medium
     - Dwell tag on every pilot stage. A correction is dropped on a mismatch. Lock and loop cleared at the dwell start.
     - ``review_pilot`` (dwell start in each of cycles 1 to 12 after a pilot field)
   * - 7
     - The predictor reads an entry, the host writes it two cycles later while the port is idle, and the predictor's write-back overwrites the host's value.
     - medium
     - A host write to the current dwell's entry cancels that dwell's write-back, whichever comes first. The host's value stands.
     - ``review_predictor`` (host writes before, during and after the update)
   * - 8
     - The array and the NCO step on every cycle rather than on every valid sample, so a one-cycle gap inside the window splits an SOSF at offset 20 between offsets 20 and 21.
     - medium
     - ``smp_in_tvalid`` enables every sample-rate state.
     - ``review_correlator`` (gaps of 1 and 100 cycles inside the window, SOSF at offsets 0 and K-1)
   * - 9
     - The per-entry data did not fit the RAM words, and the SOSF index and pilot format had no place.
     - medium
     - Word maps fixed in the specification (state and gain words).
     - ``review_predictor`` (plan with distinct index, format and gap per entry)
   * - 10
     - A preset read after the dwell start reaches the NCO only after sample 5.
     - medium
     - Preset prefetched during the previous dwell, applied from sample 2. Window start at least 2.
     - ``review_predictor`` (dwell start with a large Doppler step, samples 0 to 7 against the model)
   * - 11
     - 278 history nets from the outer row against 166 vertical tracks in a 40 um gap.
     - medium
     - The two history macros share address, write bus and read bus (about 142 nets). Inner-row gap of 60 um.
     - global route: 6 to 14 gcell edges over the reserved capacity at the gap and the corridor's mouth, none short of real tracks, detailed route clean (open, runs/backend_global_route.rst)
   * - 12
     - The north rows, halos and a 120 um corridor need 1,749 um, more than the core that a 482,000 um2 netlist gives.
     - medium
     - Corridor may narrow to 80 um and its halo to 10 um (1,719 um minimum). The floorplan script checks and stops.
     - floorplan check on every synthesis
   * - 13
     - Metal5 straps at a 100 um pitch cross no VDD! band of the south-row macros, so their periphery supply is open.
     - medium
     - Macro grid with at least two Metal5 straps over each supply band, found by querying the pin shapes.
     - unconnected-supply check in CI; LVS
   * - 14
     - The plan's RAM read and hold figures were optimistic (two-port DOUT 5.33 ns, address hold 1.38 ns slow and 0.64 ns fast).
     - low
     - Figures corrected. Every DOUT bit is captured at the macro's pins.
     - routed timing at every RAM pin at both corners
   * - 15
     - 196 pins at two Metal4 tracks need 188 um, more than the corridor.
     - low
     - One or two tracks as the corridor allows.
     - pin check: all 196 pins of each edge in the corridor at matching x
   * - 16
     - Nine full-scale differential products overflow 16 bits unless the product shift is at least 19.
     - low
     - Shift of 19.
     - ``review_correlator`` (full-scale SOSF against the model)
   * - 17
     - The NCO stepped only on valid samples while the pilot loop runs on every clock, so a correction landing in a gap was lost or moved.
     - medium
     - The loop counts clocks. A correction that lands without a valid sample is added to the phase at once, without the frequency step.
     - ``review_pilot`` (gap in each loop cycle)
   * - 18
     - With the rate word at the frequency word's scale, the smallest rate step was 4.6 MHz/s, far above a real Doppler rate.
     - medium
     - 20-bit fraction below the frequency word. The rate is added at that scale (4.35 Hz/s a step) and the stored rate is scaled to match.
     - ``workload`` and ``review_predictor`` (rate word of about 1,000)
   * - 19
     - A host write to the next entry after its preset was read is ignored, or mixed with the old residual at the update.
     - medium
     - The preset registers take every write to the next entry. cfg_tready is never held for a dwell.
     - ``review_predictor`` (host write to the next entry before its dwell)
   * - 20
     - An aborted search leaves partial sums in the accumulators, which enter the next window's first segment.
     - medium
     - A segment-start flag travels with the first chip of each segment and loads the accumulator.
     - ``review_correlator`` (dwell start mid-segment, then a new window against the model)
   * - 21
     - The plan did not say what a full record FIFO does while samples cannot stall.
     - medium
     - FIFO of four records. A new dwell record is dropped when it is full, and the next accepted record carries a lost flag and count.
     - ``backpressure``

Review of the landed design
---------------------------

A later review read the landed RTL, the bench and the mutant check against the
specification. Its rows take the same form as those above and are numbered
apart from them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The record budget totals K + 30 cycles for an SOSF at offset 0, but the bench measured K + 29 (61 at K = 32) and checked only the bound of K + 40. A record that leaves a cycle early or late, as with the correlator array clocked on the falling edge, passed.
     - medium
     - The budget's last step takes one cycle, not two, because the FIFO's first entry is the output register. The interface document gives the exact handover cycle of a record that nothing delays, 31 cycles after the window's last sample, and the bench checks it.
     - every run; the falling-edge mutant of the second draw fails ``config_errors`` (Verification, Mutation check)
   * - R2
     - Eight mutants survived the mutant check and were explained rather than tested: two clock gate enables, two registers left out of reset, the preset shadow's stale flag, an idle CORDIC step, the array's clock edge and one proven term.
     - medium
     - The specification gives the idle cycles in which the array's and the predictor's gates are closed, says that reset clears every register at once, and settles tracked dwell starts 6 to 9 cycles apart. Checkers bound into the gate cells and two units check the first two, and the bench runs the third. The two survivors left beside the proven term are shown equivalent at the ports by an argument from the RTL, not by a prover.
     - the extra bench's runs; ``review_predictor`` (short tracked dwells); mutant check with both draws (Verification, Mutation check)
   * - R3
     - The tree stage asks for 0.10 ns of skew, and run 10 reported 0.269 ns at the slow corner with 1.473 ns of insertion delay, while hold at the fast corner was 0.075 ns and the port budgets count from the mean arrival.
     - medium
     - The figure held the derates (0.134 ns of it). The tree was balanced on estimates that priced clock wires 5 to 10% above extraction and unevenly, the SRAM clock buffers at the SRAM pins loaded leaf nets with up to 253 um of wire, and fill beside the clock wires later added 67 to 131 ps unevenly. The estimates now come from the extraction rules, each SRAM clock buffer stands beside its leaf, fill is kept off the clock wires, and the report gives skew between late arrivals.
     - runs/clock_tree_skew.rst; the closing sign-off run's record
   * - R4
     - The run records gave slacks and no paths.
     - low
     - The timing step writes the five worst setup and hold paths with each wire, and ``make paths`` makes tables of them by unit, depth, cell, wire and clock parts.
     - the closing sign-off run's record
   * - R5
     - Review row 11 (global route over the reserved capacity at the inner row's gap and the corridor's mouth) was still open.
     - low
     - Not removed. A placement region for the 72 history write and address registers south of the gap, 300 or 500 um wide, raised the overflow to 180 and 144 edges (282 and 190 tracks), since it drew their fan-in to one spot. The RTL stays frozen, so the write path is not pipelined. Row 11 stays open with the closing run's figures.
     - runs/runs.rst, runs 13 and 14; the closing sign-off run's record

Release 1.1
-----------

Release 1.1 changed the architecture: 83 register groups got clock gates of
their own and some units lost structure (Clock gating, in the specification).
The changed plan was reviewed in the same way, by a reader who had no part in
it and got only the requirements and the plan. The reader worked the outline,
the sizing arithmetic, the library figures, setup and hold at the gates with
port-timed enables, every group's enable and idle rule against the function,
the nesting of group gates inside the unit gates, scan and reset, and found
the five faults below. The specification was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The accumulator gate's enable read as "a chip of offset k", without the valid sample. With ``smp_in_tvalid`` low for one cycle inside a window, the 16 offsets holding a chip would load a stale term, and a checker written from the row would not see it.
     - medium
     - The row now says what the RTL already did: a valid sample in the group's broadcast register while offset k holds a chip. Its idle cycles include every cycle whose broadcast register holds no sample.
     - ``review_correlator`` (gaps of 1 and 100 cycles inside the window) against the model; the extra bench's checker of every accumulator gate (Verification, Clock gate checkers)
   * - G2
     - The 8-bit threshold did not follow from its cost figures. A gate of up to 8 registers needs no buffer, so by area it pays from two bits, and the quoted 145 um2 was the gross figure for 8 bits.
     - low
     - The threshold is now reasoned from the clock tree: each gate is a branch to balance, and the 10 groups of 2 to 7 bits would save about 330 um2 for 10 more branches.
     - runs/clock_gating.rst; run 17's clock tree figures (runs/signoff_run17.rst)
   * - G3
     - The plan said both that reset clears every register at once and that the gated registers clear at the first edge through the open gate.
     - low
     - Every gated register has an asynchronous clear. The open gate serves only a simulation that starts with the reset asserted, which sees no falling edge.
     - the four-state reset check; the bound reset checkers and their bad inputs; the extra bench's check that every gate is open in reset
   * - G4
     - The list of registers never gated called the update pipeline and the RAM captures "every clock", but they sit behind the predictor's unit gate, which must be closed in its idle cycles.
     - low
     - Reworded: those registers get no gate of their own and stop with their unit gate.
     - the unit gate checkers of the locked bench
   * - G5
     - The comparison of 34,474 logic cells with the requirements' "about 32,000 standard cells" had no stated basis. With port buffers, diodes and clock leaves the netlist is over 35,800 cells.
     - low
     - The specification holds "about 32,000" to the ``logic_cells`` figure within the sizing rule's 10% and gives the routed netlist's count beside it.
     - runs/clock_gating.rst; the sign-off command's size check

Release 1.2
-----------

Release 1.2 specifies tracked dwell starts fewer than 6 cycles apart (short
dwells, in the specification's Dwell boundaries) and builds the change from
release 1.1's spare cells (Short dwells in metal). The changed specification
was read before the ECO by a reader who had no part in it and got only the
requirements, the specification and the interface document. The reader worked
dwell starts 1 to 9 cycles apart, chains, untracked starts, aborts during the
CORDIC, write-backs in flight, host writes, tracking enables, plan lengths of 1
and 2, records and pilot corrections through the text, and checked each
spare's function against the RTL terms. The reader found the rows below. Rows
S1, S3, S4, S6 and S9 were cases that the text did not settle, where the RTL
already does what the corrected text now says. Row S2 was first left open.

Row S2 was then closed by a third term (stale starts). A second reader, who
also had no part in the text, read the changed Dwell boundaries, the Preset
and Update sections and the interface's collisions and registers text, with
the reference term beside it, while the ECO was first tried. No finding
changed the RTL or the gates, and the ECO was then rerun from the committed
scripts for the release. That reader worked
starts 1 to 12 cycles apart, chains of stale starts and restarts, track
enables, host state and gain writes, plan lengths of 1 and 2, untracked starts
and aborts with an update in the pipeline through the text, and found rows S10
to S19. The reader found the window of the text and the four stage bits to
agree cycle for cycle, with the exception of row S14.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A tracked start after the previous dwell's last window sample but before its estimate. The text did not say that the search is still in progress then, so the estimate could be read as arriving 1 or 2 cycles after the start, inside the 5 cycles, where the change drops it and a full locked dwell would lose its update.
     - high
     - The text now says that the search runs until its estimate, the CORDIC included, that a start aborts it with the estimate in the start cycle, and that no later estimate follows. The RTL already clears the CORDIC at a dwell start.
     - ``short_dwells`` against the model; the existing abort cases of ``review_predictor``
   * - S2
     - Tracked starts 6 to 9 cycles apart, with a plan of 2 entries: entry 0 starts in cycle 0, a start in cycle 7 takes entry 1 with entry 0's words, and its update, computed from entry 0's state, is written to entry 1, which stays wrong over later visits.
     - high
     - Such a start (a stale start, while the next entry's read is in flight) now has its write-back cancelled, and a restart keeps the cancel. The RTL adds ``read_in_flight`` to ``current_cancel``'s tracked-start arm, with ``read_stage3`` built from a spare flip-flop (Short dwells in metal). The first version of release 1.2 left this open.
     - ``stale_dwells`` against the model
   * - S3
     - A chain whose first restart is exactly 5 cycles after the start: the text let the divide's last step set the next entry in the restart's cycle, so a third start 6 to 10 cycles after the first would take the next entry.
     - high
     - The text now says that a tracked start in the fifth cycle also starts the 5 cycles again. The RTL already ends the divide in its last step only without a start in that cycle.
     - ``short_dwells`` (chains of three starts, restart in the fifth cycle)
   * - S4
     - A host gain write to the short dwell's entry 2 cycles after its start, then a restart: the text let the write reach the preset registers, so the restart would run with the new gain while its update used the old words.
     - medium
     - The text now says that the preset registers take no write and no read while the divide runs, so the write goes to the RAM only and the restart keeps the words that the short dwell started with.
     - ``short_dwells``; interface collisions row
   * - S5
     - The interface document was unchanged, though what is seen at the ports changes: the entry index does not advance at a restart, and the collisions table had no row for short dwells or for host writes during the divide.
     - medium
     - Collisions rows for a short dwell and for a host write while the divide runs, and the PLAN_LENGTH text gives the exception.
     - ``short_dwells``
   * - S6
     - "No estimate in flight" was not defined, so the dwell words of a start 6 cycles after the previous one could be read as moving before the previous dwell's update had read them.
     - medium
     - The text now gives the cycle: the first one from the start on with no estimate and no update in stages 1 to 3.
     - ``short_dwells``; ``review_predictor`` and ``stale_dwells`` (starts 6 to 9 cycles apart, in ``stale_dwells`` also after a restart and after another stale start)
   * - S7
     - A tracked start after an untracked start inside the 5 cycles needs a write that sets ``track_enable`` in between, which ends the 5 cycles, so the sentence saying that it restarts the entry contradicted the enable rule.
     - low
     - Sentence removed. The enable rule stands.
     - none needed
   * - S8
     - The text said that short dwells are told apart from long aborted dwells by time, but records carry no time, and with a plan of one entry every pair of records shares an index.
     - low
     - The text now says that a short dwell's record is an aborted record and cannot be told from a longer aborted dwell's.
     - none needed
   * - S9
     - The change to ``current_cancel`` was described both as keeping its value and as an OR. They differ when the host writes the entry in the restart's cycle.
     - low
     - Both places now say OR, which is what the RTL and the spare gates do.
     - the equivalence check of the ECO netlist against the RTL
   * - S10
     - The specification stated the stale-start cancel while Short dwells in metal, the release text and the RTL freeze still described the two-term change of six spares.
     - high
     - Short dwells in metal gives the third term, the new register and the eleven spares, and the RTL freeze names the failing test behind the change.
     - none needed
   * - S11
     - A stale start at 6 to 9 cycles and a restart of it 4 or more cycles after the read was issued: the read lands in the preset registers during the stale start's divide, so the restart takes the NCO preset, window, SOSF index and gains of the stale start's own entry, while the text said a restart takes the short dwell's words.
     - medium
     - The text describes the restart of a stale start, whose preset words come from the landed read while its update would use the stale words, and says that it keeps the cancel. The interface's short-dwell row gives the exception.
     - ``stale_dwells`` (restarts of stale starts 10 to 14 cycles after the start before them, on the landed read's words, with the cancel kept)
   * - S12
     - The interface's row for a host write to the next entry before its dwell said the dwell starts with the new or the old word and writes back as usual, which is wrong for a stale start.
     - medium
     - The row refers to the stale start, whose words are the preset registers' and whose write-back is cancelled.
     - none needed
   * - S13
     - Update and propagation said the state is written back unless the host wrote the entry, leaving out short dwells and stale starts.
     - medium
     - The sentence now names both, with a reference to Dwell boundaries.
     - none needed
   * - S14
     - A write that sets ``track_enable`` 2 cycles after a tracked start ends its divide and issues a read in cycles 3 to 6, so starts 7 to 9 cycles after the tracked start are not stale, though the text defined a stale start by the 6 to 9 cycles alone.
     - low
     - A stale start is defined by the read in flight, and the text names the exception.
     - none needed; such starts lie in the 16 cycles whose order is free
   * - S15
     - The interface's Registers text did not say that a dwell tracked while the read that the ``track_enable`` write issues is in flight is a stale start.
     - low
     - Registers now says so.
     - none needed
   * - S16
     - A host state write to the next entry in cycle 7 reaches the preset registers, so a stale start in cycle 9 takes that state word with the old gain word, and with a plan of one entry the stale words are the entry's own, while the text said "an earlier entry".
     - low
     - The text gives both cases. The write-back is cancelled in each.
     - none needed
   * - S17
     - The Preset section said the preset always equals the RAM content of the next entry, which is not so while the divide runs or a read is in flight.
     - low
     - The exception is now stated.
     - none needed
   * - S18
     - The restart text said a tracked dwell 6 to 9 cycles after a restart takes the restarted entry's words, which is not so in a chain that begins with a stale start.
     - low
     - It now says such a dwell is a stale start and takes the words the preset registers hold.
     - none needed
   * - S19
     - The full record FIFO row said the predictor update still happens, which reads as unconditional.
     - low
     - The row says that the update is written or cancelled as if the record had been sent.
     - none needed

Release 2.0
-----------

Release 2.0 closes release 1.2's function at 6.667 ns on new base layers. The
changed specification (the opening and the NCO scale, Clocks, reset and test,
Clock tree, Repair, Transition limits, Port budgets, Timing at 150 MHz,
Floorplan, Short dwells and stale starts) was read by a reader who had no
part in it and got the requirements, the specification, the release's
targets, the RTL, the kit's Liberty and the run records. The reader worked a
register-to-register path at 6.667 ns, each path class's cause and fix, the
differential combiner's three products and their widths against the segment
sums' bound, the SRAM read and input budgets from the Liberty, the
transition limits against the tables and the period, the port budgets' share
of the shorter cycle, and the clock tree, repair and floorplan steps through
the text, and found the rows below. The reader found the path budget, the
products' arithmetic (31-bit products, no saturation), the correlator, peak
metric and short-dwell text against the RTL, the SRAM table, the limits'
figures, release 1.2's failing classes, the port budgets and the floorplan's
utilization consistent. The text was then corrected, and rows T1 to T4 also
changed the flow or the records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - Clock tree said the spread comes back under 0.15 ns by sign-off, while the two rounds of the clock tree work then recorded gave 0.153 and 0.158 ns, and the layout of the time 0.187 ns.
     - high
     - The balance stage gained delay buffers in front of early branches, own parents for late leaves, repeaters on long tree wires and the LEF's via cut resistances in its extraction; sign-off gives 0.134 ns on release 2.0's layout.
     - sign-off ``clocks`` and the release targets check (``make check-targets``); runs/clock_tree_2_0.rst
   * - T2
     - Clock tree described a buffer in front of early branches that the balance stage did not insert, left out its slew step, and stated the slew rule and the tree stage's trim rule other than the code runs them.
     - medium
     - The stage inserts such buffers now, and the text describes each step and rule as flow/cts.tcl and flow/clock_balance.tcl run them.
     - the balance stage's log in every build
   * - T3
     - Timing at 150 MHz referred to the record for the final classes, the pilot tracker's margin, the macro clock offsets and the 18-bit trial, which the record did not hold.
     - medium
     - The release record gives the path classes of the final layout, the margins and the offsets.
     - runs/release_2_0.rst
   * - T4
     - Floorplan said global routing ends one or two edges over at the corridor's mouth and cited a record that put its last edge under a strap at x 1,279.8 um; the target of no overflow was missed and not listed.
     - medium
     - The soft-bit stage registers now stand in bit order across the corridor, so no north-stage wire runs beside the gain RAM; global routing of release 2.0 ends with no edge over, and the text and the record say so.
     - ``make check-targets``; runs/placement_2_0.rst
   * - T5
     - Transition limits said the timer overstates the slew at a macro pin. The SRAM views measure 30% to 70% with a derate of 0.5 (0.8 of a full ramp) and the cells 20% to 80% (0.6), so a raw compare lets through edges a third slower than the macro's 0.5952 ns.
     - medium
     - Our timing holds the SRAM inputs to 0.446 ns slow and 0.285 ns fast in the cells' terms; release 2.0's worst are 0.327 and 0.126 ns.
     - ``make timing`` (``macro_slew_over``) and its bad input tests/cases/timing_macro_slew
   * - T6
     - The NCO's frequency LSB was tied to the clock, though the NCO steps once a valid sample, and the predictor's rate field step read 17.8 Hz/s where it is 17.8 kHz/s at 140 Msample/s.
     - medium
     - Both scales are given as formulas in the sample rate, with their values at 140 and 150 Msample/s.
     - none needed; the words are per sample
   * - T7
     - The delay tables' index was quoted from 0.3294 ns, and the text said that below 0.6408 ns a delay comes from the two lowest rows, where there are five.
     - low
     - The full index is given.
     - none needed
   * - T8
     - SRAM reads and writes said an earlier macro clock takes time off the inputs' hold, where it adds to their hold slack, and gave the table's ranges without their data slew.
     - low
     - Corrected, with the data slew of the ranges and the enables' setup at the table's edge.
     - none needed
   * - T9
     - The NCO loop text said the 3.2 ns budget leaves the select 3.2 ns; it leaves 3.467 ns, 3.257 ns after the uncertainty.
     - low
     - Corrected.
     - NCO loop slack in ``make timing``
   * - T10
     - Repair said the last repair sizes cells alone and the nets keep their wires, while it adds slew and hold buffers.
     - low
     - The text says which steps add buffers and that the router routes their nets.
     - the routed repair stage's log
   * - T11
     - Pilot tracker said a fourth stage would add a cycle, while the phase error already has five stages.
     - low
     - A sixth stage.
     - none needed
   * - T12
     - Memories still gave read data up to 5.46 ns and about 1 ns left, against the new table's 5.33 ns and about 0.8 ns.
     - low
     - One figure, with its conditions, and a pointer to the table.
     - none needed
   * - T13
     - Clock gating still ranked the gate enables of run 17 at 7.14 ns as if they were the present ones.
     - low
     - Named as release 1.1's; release 2.0's figures are in its record.
     - ``make timing`` (gate enable slack)
   * - T14
     - Clocks, reset and test did not name mode ``capture``, which our timing holds at 20 ns.
     - low
     - Added, with its case analysis and budgets.
     - ``make timing`` (capture at both corners) and tests/cases/timing_capture
   * - T15
     - The heading Short dwells and stale starts had an underline one character short.
     - low
     - Lengthened.
     - none needed


Release 3.0
-----------

Release 3.0 puts the block on a core at 60% utilization, where release 2.0's
north rows no longer fit, so the Floorplan section was written anew before
any layout run. A reader who had no part in it got the requirements and
that section, with the macros' LEFs, the platform's technology files and the
synthesized netlist's figures, and worked the outline, the floors, the
stack, the channel and corridor tracks, the pin spread, the grid against
TM2.bR and the worst wires at 6.667 ns through it (rows F1 to F6). The
layout runs then replaced the chosen arrangement (runs/floorplan_3_0.rst),
and a second reader, also with no part in it, read the section as built,
with the region clock buffers of Clock tree and the layout's own files
(rows F7 to F12). The first reader found the outline, the stack's
coordinates and pin directions, the history mouth's tracks, the areas, the
soft-bit budgets, the pin counts, the grid's spacing and feeds, and the drop
estimate right; the second found the outline and floors, the stack's
coordinates, orientations and centring, the mouth and corridor tracks, the
stages, the pin spread, the grid's spacing and feeds, the region pairs and
the spares right.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The channel areas counted their halos. The predictor channel held 47,069 um2 of rows, not 78,400, and the four logic areas came to 69.5%, not 67%. The placer's minimum feasible density was 0.7222 against a target of 0.72.
     - medium
     - Densities recounted from rows. Predictor channel 120 um (80 um of rows), routability-driven global placement.
     - run 33: the densities that the specification lists; global route with no edge over
   * - F2
     - The 196 soft-bit wires run in the 104 um east of the stages' 16 um lane, 245 tracks less about 8 for the supply stacks, so they take 83% of the tracks, not 66%.
     - low
     - Figure corrected; the lane kept.
     - run 33: global route with no edge over, none in the corridor
   * - F3
     - The pin step stops when 196 x 0.48 = 94.08 um do not fit the corridor, so the width floor is 1,549.74 um, not 1,535.7 um. The split north row was rejected for the wrong reason.
     - low
     - The floorplan script and check take the larger of 80 um and 94.08 um. The reason is now the 0.8 um left over.
     - floorplan script's floor line; floorplan check ``width``
   * - F4
     - The history read bus was measured from the channel's mouth. From bit 0's pin at x 10.6 um of the RAM it runs 2,290 um to the record output, about 1.26 ns.
     - low
     - Named by the pin. Arrangement C brings it to about 1,350 um.
     - run 33: setup of the SRAM class, worst +0.255 ns (a gain RAM read); every history read over +0.3 ns
   * - F5
     - The rail under the stack, 0.4 um from the gain RAM's halo, lost its via stacks under eight VDD straps (failed-via report).
     - low
     - The grid stage fails on any via stack that it could not place. The centred stack's last rail clears the halo.
     - power grid stage (no failed vias in run 33); sign-off ``grid`` and ``ir``
   * - F6
     - The requirements give a starting utilization of 52%; the plan sets 60%.
     - medium
     - None in the design: 60% is release 3.0's own target, to give the chip area back. Releases 1.0 to 2.0 keep 52%, and the specification says so.
     - floorplan check ``utilization``; release targets check ``die_area``
   * - F7
     - Each SRAM clock buffer hangs on the nearest leaf by distance. For the state and gain RAMs that leaf stands below the stack, and their clock nets run 1,070 and 979 um round its west end: slew 0.198 ns at ``u_state_ram`` ``A_CLK`` against 0.23 ns, macro clock offset up to 0.150 ns.
     - medium
     - None in release 3.0. A leaf from the pin's own region stands 420 to 460 um away in the channel, since the channel's registers hang on gated clocks. That layout missed other targets (one edge over at global route, or a skew of 0.147 ns by sign-off), so run 33 keeps the nearest leaf, within every limit. Release 3.1 feeds each pin from a leaf of the region that it faces, and a pin far from that leaf from a buffer in front of it on a feed one level up: 33 um of wire and 0.042 ns of slew in run 37.
     - timing summary (clock slew at every tree pin); sign-off ``clocks`` and ``electrical``; ``make check-sram-clocks``, which release 3.0's layout fails
   * - F8
     - The target density of 0.70 lies under the placer's minimum feasible density of 0.7126, by its own report, and its overflow ends at 0.0996. The strap columns' blockages go before legalization, which leaves 4,321 cells under the straps.
     - medium
     - The specification states both. The placer spreads to its limit and stops under its 0.10 overflow; a target of 0.72 or 0.73 ended with 1 or 5 edges over. Release 3.1's netlist gives 0.7134, and 0.72 again ended with 2 edges over, so the target stays 0.70.
     - run 33: global route with no edge over
   * - F9
     - The density table matched no stage of the run: the placed DEF gives 65.8% overall.
     - low
     - Table named as the final layout's, without fill, by cell centre.
     - the table in the specification
   * - F10
     - Port wires run far beyond the averages: sb_in[0] 407 um, stage 2 to sb_out[97] 190 um, and the record output's registers stand at y 586 to 1,092 um, up to 1,017 um from rec_tdata.
     - low
     - Worst wires and their share of the output budget stated. The paths keep over 0.5 ns.
     - run 33: port budgets met by sign-off ``slack`` and our timing
   * - F11
     - The history read bus row mixed bases: A's 850 um is shorter than the 904 um of x alone.
     - low
     - All three on one basis, bit 0's pin to the record output's registers.
     - none needed
   * - F12
     - The drop estimate scaled by the area ratio (1.15) rather than the cell density (1.27), and left out the block's share of the 3%.
     - low
     - The sign-off figure (0.245%) is quoted, with the share that the chip may take.
     - sign-off ``ir``

Release 3.1
-----------

Release 3.1 gates the register groups that held in most of their clock
edges (specification, Workload power). A reader who had no part in the plan
got the requirements, the plan with the Clock gating rules, release 3.0's
RTL and the RTL change, and worked a pilot field at each stage gate's
opening and closing, a dwell start at each stage of the pilot and combiner
pipelines, a configuration write while a gate is closed, readback reads with
history writes right after them, scan shift and capture, and every reset
through it. Its simulations ran the bench's runs and random runs with
resets, shift and capture phases in lockstep with release 3.0's RTL. The
functional runs showed no mismatch. The faults are rows P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A readback leaves the phase RAM's output at a word, and a reset follows. The RAM outputs hold through the reset, so release 3.0's capture registers load that word again in the first cycle after it, while release 3.1's stay 0 until the next read. An RTL simulation that then raises ``scan_en`` for two edges, which opens every gate, loads ``phase_word`` from the capture register and the FIFO's entry 0 from the readback record, so ``rec_tdata`` differs from release 3.0's until the next record.
     - high
     - None in the RTL. In the netlist a shift edge loads every register from its chain, and the chains are stitched by location for each layout, so no release keeps another's ports in a scan phase. The specification states that the ports keep release 3.0's cycle behaviour in functional mode from a reset on, and that the state after a scan phase is defined only after the next reset. A one-bit register that opens both capture gates once after each reset removes this case alone and was left out, since P2 remains.
     - ``make lockstep`` (functional, from reset; in ``make signoff`` through release 4.0, commit 617ac78); ``make scan-check`` (trace and shift on the final netlist)
   * - P2
     - A window's last dump has passed and the combiner's valid flags are low. Release 3.1's ``final_offset`` holds 31 where release 3.0's has reloaded 0 from the idle stages. Three edges with ``scan_en`` high open ``u_peak_gate``, so ``peak_offset`` takes 31 against 0, and the next dwell record differs in its offset field. In a capture cycle with a closed gate a register keeps its shifted-in bit where release 3.0 loaded its input.
     - high
     - As P1: the specification states the decision. A clock-gated register cannot keep release 3.0's capture response, and the scan patterns are made for each netlist.
     - as P1
   * - P3
     - With the RTL change alone the project's own checks fail: the gate checker count (83 checkers for 96 gates), the reset case for ``late_x_tenth``, which no longer applies, and the mutant proof ``pilot_late_reset``, which ends undecided because its mutant register still takes the unit's gated clock.
     - medium
     - Idle checkers and a compare with an ungated copy for each of the 13 new gates; the reset case moved to the late stage; the mutant register clocked by ``u_tracker.late_clk``.
     - ``make checker-cases``, ``make mutant-proofs``
   * - P4
     - The tightest path classes now cross gated branches: the pilot CORDIC path from ``early_x`` to ``middle_x`` (release 3.0's worst, +0.156 ns) launches behind ``u_early_gate`` and captures behind ``u_middle_gate``, and the RAM reads into ``previous_word``, ``difference_word`` and the history captures capture behind new gates while the macro clock pins stay on the free tree. Release 1.2 missed a RAM read by 0.130 ns when the two clocks arrived together.
     - medium
     - Each gate stands beside its registers (Other rules). The pilot and SRAM read classes must keep positive slack at both corners after the tree and on the routed layout, else the pilot's early and middle stages stay on the unit gate's clock.
     - our timing's path classes at global route and on the final layout; sign-off ``slack``
   * - P5
     - The plan said that nothing but the RAM address pins reads an idle combiner stage, and that a history write changes a RAM's outputs after the capture cycle. ``difference_write_data`` also drives the difference RAM's data pins, the ``final_*`` words feed the peak search's compare, and a write never changes a RAM's outputs.
     - low
     - Plan corrected.
     - none needed

Contrail-BHT-512
----------------

The derivative (specification, Contrail-BHT-512) changes the memories, the
read timing, the interface and the floorplan, so its plan was reviewed
before the RTL. A first reading of the plan found rows D1 to D5, which were
fixed before the plan was written down in full. A reader with no part in the
plan then got the requirements, the plan and release 3.1's RTL, worked the
two-cycle read against host writes, write-backs, readbacks and
``track_enable`` writes at each edge around it, stale starts and restarts at
the new windows, ``PLAN_LENGTH`` of 512, 1 and 0, the entry divide at 255 to
256 and 511 to 0, readbacks across those addresses, the ninth bits of every
record and packet, scan shift and capture, and the outline and macro rows at
60%. It simulated release 3.1's predictor and history port alone to confirm
R1 and R3. Its faults are rows R1 to R7.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - A host write to the next entry in the cycle after the preset read fails on release 3.1's RTL, which does not change in this release. Its run, the gate simulations and the mutant check (every run must pass) would then fail, and ``contrail_bht`` could not pass.
     - high
     - Such a case stays in on both configurations, as a listed miss of ``contrail_bht`` and an erratum of release 3.1; the derivative gets the fix.
     - the gap cases in a run of their own on both configurations
   * - D2
     - A two-cycle exception written ``-from`` the macros' ``A_DOUT`` pins matches no path, so all 256 capture endpoints are timed in one cycle, a 6.48 ns read against about 6.13 ns required.
     - medium
     - Exceptions from the macro instances to the capture registers in every mode that times them, their coverage shown in the timing reports; an assertion in the bound checkers, since the sign-off bench cannot reach inside the design.
     - our timing's exception report; the planted access caught by the bound checkers in CI
   * - D3
     - With the bench and model free to change, a change of ``contrail_bht`` that bench and model follow passes CI on both configurations.
     - medium
     - CI compares a committed fingerprint of ``contrail_bht``'s synthesized netlist; ``make signoff`` runs release 3.1's bench and model, the lockstep and the equivalence check against release 3.1's RTL. Release 4.1 changes ``contrail_bht``'s function on purpose: the fingerprint is then release 4.1's, and the checks against release 3.1 leave ``make signoff`` (they pass at commit 617ac78).
     - ``make check-fingerprint`` with a changed netlist as its bad input
   * - D4
     - Timing at 6.667 ns in func, shift and capture cannot hold, since the shift mode's port budgets of 8 ns exceed a 6.667 ns period.
     - medium
     - func at 6.667 ns, shift and capture at 20 ns, as in release 3.1.
     - our timing in three modes
   * - D5
     - The plan claimed no free bit in the state and gain packets, but WRITE_STATE and WRITE_GAIN ignore address bits 15:8.
     - medium
     - Only the records' plan entry and sequence number and READ_HISTORY's start and count lack a bit.
     - packets and records with the ninth bits set, against the model
   * - R1
     - A tracked start in cycle 0, a write that clears ``track_enable`` and one that sets it, taking effect in cycle 6: the divide's read of the next entry is at the end of cycle 6 (edge E) and the read of entry 0 at the end of cycle 7 (E + 1). The first read's capture at E + 2 samples ``A_DOUT`` while it changes, and the two-cycle exception hides it from timing.
     - medium
     - Every access of the state and gain RAMs waits in the cycle after a read, the read that a ``track_enable`` write issues included; it then replaces the read before it. The stale window after such a write is 2 to 6 cycles where its read waited.
     - ``read_collisions`` places a tracking enable's effect on the divide's read and probes the window (verification document, Tracking enable on the divide's read); the bound checkers in every run fail on any access at the edge between
   * - R2
     - The plan let a history write that would reach the RAMs at E + 1 of a readback read wait a cycle. With two dwell records two cycles apart the delayed second word is taken from the next record, or collides with its first word.
     - medium
     - No readback read is issued in a cycle with an estimate, which comes one cycle before its dwell record, so no history write reaches E + 1 and the writes keep release 3.1's timing.
     - ``read_collisions`` (readbacks while tracked dwells write the addresses after them), read back against the model; the bound checkers' planted readback read in an estimate's cycle
   * - R3
     - Two dwell records in consecutive cycles (a dwell start on two consecutive valid samples while a search is pending) write the first record's first word, then the second's first word, then the second's second word: the first record's history entry keeps an old timing word. This is in release 3.1.
     - medium
     - None in release 4.0, whose ``contrail_bht`` kept release 3.1's RTL. Release 4.1 mends it in both blocks: each history RAM has its own write data register, and a record writes both words in one cycle (row M4).
     - ``readback`` writes chains of two, three and five records in consecutive cycles over addresses that hold older records and reads them back against the model, which keeps both words of every record; the bad input ``bench_history_timing_word_dropped.patch`` (verification document, Records in consecutive cycles, and Bad inputs of the mends)
   * - R4
     - The plan put the readback record's address at bits 71:64, where the plan entry stands; the sequence number is at bits 79:72.
     - medium
     - Address at bits 79:72 with its ninth bit in bit 31, plan entry at 71:64 with its ninth bit in bit 30.
     - ``readback`` checks every readback record's fields, with starts at 255 and 511
   * - R5
     - The plan's size target of 36,000 logic cells is stated nowhere else, and release 3.1 holds to 35,200 (about 32,000 within 10%); 35,116 + 250 misses that.
     - medium
     - The specification states the derivative's planned size of 36,000 with its reason (the outline keeps 2% of cell area in hand for the deeper plan).
     - the release targets check on the derivative's synthesis
   * - R6
     - With 9-bit counters the divide gives 0 for next entry 511 and a ``PLAN_LENGTH`` of 3 (should be 2), in 502 of 262,144 pairs, and the fill count never reaches 512, so address 511 never counts as written.
     - low
     - Dividend, ``PLAN_LENGTH`` and fill count of 10 bits; the divide's first step can subtract.
     - ``review_predictor`` with ``PLAN_LENGTH`` changed at next entries 255 and 511; ``readback`` of 511 to 0 after 511, 512 and 513 records
   * - R7
     - The width check used an 80 um corridor; review row F3 set its minimum at 94.08 um, so the rows need 1,733.04 um, not 1,719 um.
     - low
     - 1,733 um quoted; it fits the core of about 1,853 um.
     - the floorplan check's width

Release 4.1
-----------

Release 4.1 mends five faults of the RTL in both blocks and times the scan
enable (specification, Release 4.1). Its first plan fixed release 3.1's
tracking-enable erratum in metal on ``contrail_bht``'s layout and left the
derivative unchanged. One reader reviewed that plan against the
requirements and the project, and found rows E1 to E4. The plan then grew
to the five mends in both blocks, which need more registers than the
layout's spares hold, so both blocks are laid out again from the changed RTL
and no metal change is made. A second reader with no part in the work got
the requirements, the specification, the interface document and the
change, worked each mend cycle by cycle through the RTL in both
configurations, simulated the bench with the bound checkers and planted
copies of the RTL, and timed the new nets on the first layout. Its faults
are rows M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Once rtl/predictor.sv holds the fix, ``make`` synthesizes and places the new RTL from scratch, and the released database can only come from the history, against the requirements' rule for an ECO.
     - high
     - The plan no longer makes an ECO. Both blocks are laid out again from the RTL in the tree, and release 4.0's layouts are rebuilt from its commit (617ac78).
     - ``make signoff`` from a fresh clone
   * - E2
     - A fingerprint regenerated in the commit that changes the RTL cannot fail on that change, and the bench and model are free to follow it.
     - medium
     - The fingerprint of release 4.1's netlist is written in a commit of its own after the RTL's. The change itself is held by the bench: each mend has a step that fails on release 4.0's RTL and a bad input that undoes the mend.
     - ``make check-fingerprint`` with its bad inputs; ``make bench-cases`` and ``make collision-cases`` in both configurations
   * - E3
     - The layout check against release 3.1 fails by construction once the layout changes.
     - medium
     - That check leaves ``make signoff`` with the other checks against release 3.1, which pass at commit 617ac78. The new layouts are judged by the whole sign-off and our own checks.
     - ``make signoff``
   * - E4
     - An equivalence run of the mended RTL against the unmended one ends undecided, since the difference lies behind registers that have no partner.
     - medium
     - No such run is made. The steps that fail on release 4.0's RTL are the evidence (verification document).
     - the bench's steps for the five mends
   * - M1
     - The locked limits include a configuration for a change in metal only on ``contrail_bht``'s released layout, but the plan lays the block out again. The mends add 91 flip-flops (64 write data bits and 3 more tag bits in each of 9 pilot stages), against 36 spare flip-flops in the layout.
     - high
     - The limits file stands in signoff/ for the lock check, and no configuration includes it. Both blocks are laid out again; the README says so.
     - ``signoff run --only lock`` on both configurations
   * - M2
     - In ``contrail_bht`` a readback read issued in the cycle of an estimate is read at edge E, the record's words are written at E + 1 and the timing word was captured at E + 2, so the timing RAM took a write between its read and its capture. The bound checkers fail ``read_collisions`` (``u_history_timing_ram accessed (write) at the edge between a read and its capture``), but contrail_bht's extra bench did not run that test, and the result leaned on the macro's outputs holding through a write, which its datasheet does not state.
     - medium
     - Both history captures load at E + 1 in ``contrail_bht`` (in the derivative both already load at E + 2), the checkers hold the timing RAM to that edge, and ``contrail_bht``'s extra bench runs ``read_collisions``.
     - ``read_collisions`` with the bound checkers on both configurations
   * - M3
     - No test pins the tag's width: a copy that compares three of its four bits passes ``review_pilot``, since no trial puts eight or more starts in the 11 cycles.
     - medium
     - Trials with 8 and 10 starts after a pilot field, and a bad input with a 3-bit compare, which the 8-start trial catches. After a ninth start the correction is already cleared before the NCO, so the 10-start trial checks the discard alone.
     - ``review_pilot``; ``make bench-cases`` (``bench_pilot_tag_three_bits.patch``)
   * - M4
     - The scan enable was still held constant in every mode.
     - medium
     - Mode ``shift`` times it as an input (specification, Clocks, reset and test; integration notes, Scan enable).
     - our timing in shift at both corners with fill; the sign-off command's shift mode
   * - M5
     - The first synthesis of release 4.1's ``contrail_bht`` gave exactly 35,200 logic cells, the release target's ceiling, so any further cell would fail it.
     - low
     - The target stays. The synthesis after M2's fix gives 34,904.
     - ``make check-targets``
   * - M6
     - The first route and the first repair of ``contrail_bht`` leave 6 gcell edges 7 tracks over the adjusted capacity; only the last route, with half of Metal2 in reserve, ends with none, so the figure is met by a smaller reserve and not by fewer wires.
     - low
     - The run record says so. The reserve only speeds detailed routing, which ends with no violation.
     - ``make check-targets``; the router's DRC count
   * - M7
     - The specification still gave 72 write registers and 142 nets at 55% for the history bus, and 140 nets through the derivative's inner gap; review rows P1, P2 and D3 named checks that ``make signoff`` no longer runs.
     - low
     - Figures brought up to the two write data buses (136 registers, about 206 nets at 80% of one mouth's tracks, about 204 nets through the gap) and the rows' test columns marked as run through release 4.0.
     - the floorplan check's register count

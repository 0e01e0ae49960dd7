Contrail-BHT specification
==========================

Contrail-BHT tracks the beam-hopping superframe timing of a DVB-S2X Annex E
terminal demodulator. It derotates the input stream, two samples a symbol, with an NCO,
finds the start-of-superframe (SOSF) field of each dwell by correlation over a
window of half-symbol offsets, tracks phase on the pilot fields of the dwell's
format, and predicts timing, phase and Doppler for the next visit of each beam.
It also carries the demapper-to-LDPC soft-bit bus across the die. The block is
hardened flat as ``contrail_bht`` in IHP SG13G2 with one clock, ``clk``, and
six SRAM macros. Releases 2.0 to 3.1 run at 150 MHz (6.667 ns), for
carriers of up to 75 Mbaud. Release 3.0 holds release 2.0's netlist in
12.7% less area, and release 3.1 gates more registers in release 3.0's
outline for 4.7 mW less workload power. Releases 1.0 to 1.2 ran at 140 MHz
(7.14 ns), and the function, the ports and the cycle behaviour at every port
are the same in all of them.

This document is the specification. The ports, registers, packets and records
are specified in the interface document (doc/interface.rst), which also gives
the outcome wherever two requests meet on one address or resource. The
reference model under model/ follows both bit for bit.

Conventions
-----------

All data words are two's complement unless called unsigned. Bit 0 is the least
significant bit.

We use three operators throughout.

``round(v, s)``
  Shift right by ``s`` bits with rounding to nearest, ties away from zero. For
  ``v >= 0`` it is ``(v + 2^(s-1)) >> s``, for ``v < 0`` it is
  ``-((-v + 2^(s-1)) >> s)``. ``round(v, 0)`` is ``v``.

``sat(v, w)``
  Clamp ``v`` to the ``w``-bit signed range ``[-2^(w-1), 2^(w-1) - 1]``.

``wrap(v, w)``
  Keep the low ``w`` bits of ``v`` and read them as signed (or unsigned where
  the field is unsigned).

A phase word of 32 bits measures one full turn as ``2^32``. Every NCO word
wraps. Every accumulator saturates. Every product is rounded with ``round``.

A *valid sample* is a cycle in which ``smp_in_tvalid`` is high while the block
is out of reset. Every sample-rate state (NCO step, sample counters, reference
shift register, accumulators, pilot accumulation) advances only on a valid
sample. The pilot correction pipeline, the CORDIC engines, the predictor and
the control logic advance on every clock.

Sizing parameter
----------------

``NUM_OFFSETS`` (K) is the number of half-symbol offsets searched, within 32
to 54. It was set from the first synthesis to bring the logic cell count
nearest the planned 32,000. That synthesis gave 44,488 logic cells at K = 48
and 39,931 at K = 32 (runs/first_synthesis.rst), about 280 cells an offset,
so K is 32. Release 1.0 corrected the planned size to 40,000, as 39,931 was
25% above the plan. Release 1.1 gates the holding registers and removes
structure that the function does not need (runs/clock_gating.rst), and
synthesizes to 34,474 logic cells at K = 32, 7.7% above 32,000, so the planned
size is 32,000 again. We hold the requirements' "about 32,000 standard cells"
to the ``logic_cells`` figure within 10%, the tolerance of the sizing rule.
The placed and routed netlist holds more cells: scan, the clock tree, port
buffers, input diodes, hold and repair buffers, spare cells and ties bring it
to 43,053 without fill cells (run 17). The ``logic_cells`` figure counts the synthesized
netlist's cells before scan insertion, buffers and ties aside. The locked
ceiling of 64,000 cells is unchanged. K/2 below means ``K >> 1``, and the
record bound K + 40 is 72 cycles.

Data flow
---------

Samples enter on the west edge, pass the derotator once, and leave on the east
edge six cycles later. The correlator and the pilot tracker read the derotated
stream. The correlator's estimate goes to the record output, the history and
the predictor. The predictor presets the NCO and the correlator's search window
for each dwell.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - input
     - ``sample_input``
     - registers ``smp_in``, counts valid samples within the dwell, marks the dwell start
   * - derotator
     - ``derotator``, ``nco``, ``sine_table``, ``complex_multiplier``
     - NCO, sine and cosine lookup, complex multiply, round and saturate
   * - reference
     - ``sosf_reference``
     - SOSF reference chips for the dwell's SOSF index
   * - correlator array
     - ``correlator_array``
     - K complex accumulators in transposed form
   * - correlator back end
     - ``differential_combiner``, ``peak_search``, ``angle_estimator``
     - segment sums to RAM, differential combination, peak over offsets, CORDIC angles
   * - pilot tracker
     - ``pilot_tracker``
     - pilot correlation at the locked offset, phase error, loop gain, NCO correction
   * - predictor
     - ``predictor``
     - per plan entry state update and propagation, NCO and window preset
   * - control
     - ``config_parser``, ``register_bank``, ``record_output``, ``history_port``
     - configuration packets, registers, RAM write requests, record FIFO, history
   * - pass-through
     - ``softbit_passthrough``
     - 196-bit soft-bit bus, two register stages
   * - wrappers
     - ``sram_2p_256x32``, ``sram_1p_x64``, ``clock_gate``, ``reset_synchronizer``
     - kit macros and cells

Sample input
------------

``smp_in_tdata`` carries I in bits 9:0 and Q in bits 19:10, each a 10-bit
signed value. A valid sample with ``smp_in_tuser`` high starts a dwell and is
sample 0 of that dwell. The sample index ``n`` counts valid samples from the
dwell start and stops at 65,535. Before the first dwell start after reset there
is no dwell, and the NCO words keep their reset value 0.

Derotator
---------

NCO
~~~

The NCO holds three words:

* phase ``P``, 32 bits;
* frequency ``F``, 52 bits, of which bits 51:20 are the 32-bit frequency word
  (phase step per sample) and bits 19:0 a fraction;
* rate ``R``, 32-bit signed, added to ``F`` at the fraction's scale, so that one
  rate LSB is ``2^-20`` of a frequency LSB per sample.

The NCO steps once a valid sample, so its scales follow the sample rate
``fs``, not the clock. One frequency LSB is ``fs / 2^32`` and one rate LSB
``fs^2 / 2^52`` per second: 0.0326 Hz and 4.35 Hz/s at 140 Msample/s, 0.0349 Hz
and 5.0 Hz/s at 150 Msample/s (75 Mbaud at two samples a symbol, every cycle
valid). A low-orbit Doppler rate of a few kHz/s needs a rate word of about a
thousand.

The valid sample in cycle ``c`` is derotated by the phase ``P`` held in cycle
``c``. At the end of each cycle the NCO updates as follows, in order of
priority:

1. Reset: ``P``, ``F`` and ``R`` become 0.
2. Preset load: if the cycle holds sample 1 of a dwell, ``P``, ``F`` and ``R``
   take the preset words (see Dwell boundaries). A pilot correction arriving
   in this cycle is discarded.
3. Valid sample: ``P = wrap(P + F[51:20] + corr, 32)`` and
   ``F = wrap(F + sext(R), 52)``.
4. No valid sample: ``P = wrap(P + corr, 32)``. ``F`` does not step.

``corr`` is the pilot correction that arrives in that cycle, and 0 in every
other cycle. A correction is therefore never lost to a gap in the input, and a
gap does not change the clock cycle at which it lands.

Sine table
~~~~~~~~~~

The table address is ``a = P[31:22]`` (10 bits). A quarter-wave table holds
256 entries

``T[i] = round(2047 * sin(2 * pi * (i + 0.5) / 1024))``, i = 0 to 255,

rounded to nearest (all entries are positive, between 6 and 2047). With
``q = a[9:8]`` and ``i = a[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin(a)
   * - 0
     - ``T[i]``
   * - 1
     - ``T[255 - i]``
   * - 2
     - ``-T[i]``
   * - 3
     - ``-T[255 - i]``

and ``cos(a) = sin(wrap(a + 256, 10))``. Both are 12-bit signed values.
``scripts/gen_sine_table.py`` generates the table that ``rtl/sine_table.sv``
includes.

Complex multiplier
~~~~~~~~~~~~~~~~~~

With ``x = (xI, xQ)`` the input sample and ``c = cos(a)``, ``s = sin(a)``:

* ``yI = sat(round(xI * c + xQ * s, 10), 12)``
* ``yQ = sat(round(xQ * c - xI * s, 10), 12)``

This is ``x * exp(-j * 2 * pi * P / 2^32)`` at a gain of 2047/1024. The
derotated sample ``y`` leaves on ``smp_out_tdata`` (I in bits 11:0, Q in bits
23:12) exactly six cycles after its input sample was valid on ``smp_in``, with
``smp_out_tvalid`` high and ``smp_out_tuser`` equal to the input's
``smp_in_tuser``. In a cycle without an output sample ``smp_out_tvalid`` is low
and ``smp_out_tdata`` and ``smp_out_tuser`` hold their last values (0 after
reset).

SOSF reference
--------------

The SOSF has 270 pi/2-BPSK symbols, ten segments of 27 symbols. For SOSF index
``w`` (8 bits) the bit of symbol ``s`` (0 to 269) is

``b(s) = parity(w AND (s mod 256)) XOR r(s)``

where ``parity`` is the XOR of all bits of its argument (the Walsh-Hadamard row
``w`` in natural order) and ``r`` is a scrambling sequence from a 9-bit shift
register. The register starts at ``9'h1FF`` for ``s = 0``, ``r(s)`` is its bit 0,
and for the next symbol it becomes ``{reg[0] XOR reg[4], reg[8:1]}``.

A transmitted SOSF symbol is ``(1 - 2 * b(s)) * j^(s mod 2) * exp(j * pi / 4)``.
The reference drops the 45 degree rotation, so the chip ``c(s)`` is one of 1,
j, -1, -j:

``c(s) = (1 - 2 * b(s)) * j^(s mod 2)``.

Every correlation therefore comes out rotated by +45 degrees, and the phase
estimates below subtract ``2^29``.

The sequence, its 14 padding symbols, the factor ``j^(s mod 2)`` and the
reference scrambler stand for the start of super-frame of ETSI EN 302 307-2
(DVB-S2X), Annex E. The standard's text was not at hand, so no part of this
definition was checked against its clauses. Public descriptions of Annex E
(Keysight N7623C Signal Studio help, Super Frame Structure; MathWorks'
DVB-S2X super-frame generation examples) build the padding from columns 1 to
14 of row ``w mod 16`` of H16 and multiply the chosen sequence by
``(1 + j)/sqrt(2)`` before the reference scrambling, where this definition
takes columns 0 to 13 (``parity(w AND (s mod 256))`` for s = 256 to 269).
The block and its model follow this definition.

Correlator
----------

Search window
~~~~~~~~~~~~~

A dwell's search starts at sample ``W = max(2, tim)``, where ``tim`` is the
window start of the dwell's plan entry (12 bits). Offset ``k`` (0 to K-1)
correlates the samples ``W + k + 2s`` for ``s = 0`` to 269. The window thus
spans samples ``W`` to ``W + K + 537``. The SOSF is expected at offset K/2.
A search runs only in a tracked dwell (see Dwell boundaries).

Array
~~~~~

For each offset ``k`` and segment ``j`` (0 to 9) the array forms

``S17(k, j) = sum over s = 27j to 27j + 26 of  y(W + k + 2s) * conj(c(s))``

with 17-bit I and Q accumulators that saturate after every addition
(``sat(acc + term, 17)``). ``y * conj(c)`` is exact: for ``c`` = 1, j, -1, -j
it is ``(yI, yQ)``, ``(yQ, -yI)``, ``(-yI, -yQ)``, ``(-yQ, yI)``. The first chip
of each segment loads the accumulator with its term instead of adding, so that
nothing from an aborted window or an earlier segment remains. The segment sum
stored is

``S(k, j) = (sat(round(S17_I, 1), 16), sat(round(S17_Q, 1), 16))``.

In the transposed form the chip, its valid flag, the segment-start flag and the
segment-end flag enter at offset 0 and move one offset per valid sample. Offset
``k`` ends segment ``j`` at sample ``W + k + 54j + 52``, so exactly one offset
dumps per valid sample. K is at most 54 so that all dumps of a segment finish
before the next segment's begin.

Differential combination
~~~~~~~~~~~~~~~~~~~~~~~~

For each dump of offset ``k``, segment ``j``:

1. ``j = 0``: ``S(k, 0)`` is written to the segment RAM. Nothing is read.
2. ``j = 1``: the segment RAM's port B reads ``S(k, 0)``, and
   ``D(k) = Q(S(k, 1), S(k, 0))`` is written to the difference RAM without reading it.
3. ``j = 2`` to 9: as step 2, but the difference RAM's port A reads ``D(k)`` and
   ``D(k) = (sat(D_I + Q_I, 16), sat(D_Q + Q_Q, 16))`` is written back through port B.

where the rounded product ``Q(a, b)`` of two segment words is

* ``Q_I = sat(round(aI * bI + aQ * bQ, 19), 16)``
* ``Q_Q = sat(round(aQ * bI - aI * bQ, 19), 16)``

(``a * conj(b)``). The shift of 19 lets nine products near full scale add in 16
bits with little saturation. Each dump of segment ``j`` is also written to the
segment RAM at address ``{j[1:0], k[5:0]}``. The difference RAM's address is
``k``. No RAM word is read before it is written in the same window, and nothing
from an earlier dwell is used.

Peak search
~~~~~~~~~~~

After the final update of ``D(k)`` (segment 9) the metric is
``M(k) = |D_I(k)| + |D_Q(k)|`` (17 bits, unsigned). The peak is the offset with
the largest metric, the lowest offset winning a tie. The peak search keeps the
best metric ``M``, its offset ``kp``, its ``D`` and its segment word
``S(kp, 9)``. The dwell is locked when ``M > THRESHOLD``, with the register's value in the
cycle in which the estimate is formed.

Angle estimates
~~~~~~~~~~~~~~~

One iterative CORDIC engine computes, one after the other, ``z_D = angle(D(kp))``
and ``z_S = angle(S(kp, 9))``. The estimates are

* frequency residual ``f = round(z_D * 19418, 20)`` (32-bit signed, NCO
  frequency LSBs; 19418 / 2^20 is 1/54, the samples between segments);
* phase residual ``phi = wrap(z_S - 2^29, 32)`` (phase word).

The CORDIC works in vectoring mode on an input ``(u, v)`` of two 16-bit values:

1. ``x = u * 4``, ``y = v * 4``, ``z = 0`` (x and y are 20-bit signed).
2. If ``x < 0`` and ``y >= 0``: ``(x, y) = (y, -x)`` and ``z = 2^30``. If
   ``x < 0`` and ``y < 0``: ``(x, y) = (-y, x)`` and ``z = -2^30``.
3. For ``i = 0`` to ``N - 1``: if ``y >= 0`` then ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)``, ``z' = z + A[i]``; else ``x' = x - (y >>> i)``,
   ``y' = y + (x >>> i)``, ``z' = z - A[i]``. ``>>>`` is an arithmetic shift
   (rounding toward minus infinity). ``x`` and ``y`` are 20-bit and ``z`` is a
   32-bit wrapping word.

``N`` is 16 in the correlator back end and 12 in the pilot tracker. The angle
table is ``A[i] = round(2^32 * atan(2^-i) / (2 * pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - A[i]
     - i
     - A[i]
   * - 0
     - 536870912
     - 8
     - 2670163
   * - 1
     - 316933406
     - 9
     - 1335087
   * - 2
     - 167458907
     - 10
     - 667544
   * - 3
     - 85004756
     - 11
     - 333772
   * - 4
     - 42667331
     - 12
     - 166886
   * - 5
     - 21354465
     - 13
     - 83443
   * - 6
     - 10679838
     - 14
     - 41722
   * - 7
     - 5340245
     - 15
     - 20861

For an unlocked dwell the estimates are still computed and reported, and the
predictor ignores them.

Pilot tracker
-------------

In a locked dwell whose pilot format is not 0, with ``CONTROL.pilot_enable``
set, the pilot tracker corrects the NCO on every pilot field.
``pilot_enable`` is read with the estimate; a change later in the dwell takes
effect from the next dwell's estimate. The SOSF start is
sample ``S0 = W + kp`` and symbol ``s`` of the superframe has its on-time sample
at ``S0 + 2s``. Pilot field ``m`` (m = 0, 1, ...) covers the symbols
``p(m) = 720 + (m + 1) * Dp + m * Lp`` to ``p(m) + Lp - 1``:

.. list-table::
   :header-rows: 1

   * - format
     - data symbols between fields, Dp
     - pilot symbols, Lp
   * - 0
     - no pilot tracking
     -
   * - 1
     - 1440
     - 36
   * - 2
     - 720
     - 36
   * - 3
     - 2880
     - 36
   * - 4
     - 1440
     - 18
   * - 5
     - 720
     - 18
   * - 6
     - 360
     - 18
   * - 7
     - 180
     - 9

The formats stand for the pilot fields of the super-frame of ETSI EN 302
307-2, Annex E. Their ``Dp`` and ``Lp`` are this specification's own, since
the standard's text was not at hand to check them against.

Pilot symbols are ``exp(j * pi / 4)``, so the tracker sums the derotated
on-time samples of the field, ``A = (sum yI, sum yQ)`` (18-bit), and computes

* ``e = wrap(angle12(sat(round(A_I, 2), 16), sat(round(A_Q, 2), 16)) - 2^29, 32)``,
  where ``angle12`` is the CORDIC above with 12 iterations;
* ``e16 = e[31:16]`` (signed);
* ``corr = wrap((e16 * g_pilot) * 2^6, 32)``, with ``g_pilot`` the dwell's
  10-bit pilot gain (1024 would be a full correction).

The loop is proportional: it keeps no state from one field to the next. Its
output register and the lock are cleared at each dwell start.

The correction arrives at the NCO 11 cycles after the cycle of the last pilot
on-time sample ``t``: it is ``corr`` in the NCO update at the end of cycle
``t + 11``, so the sample valid in cycle ``t + 12`` is the first one derotated
with the corrected phase. Each pilot pipeline stage carries the dwell's tag. A
correction is discarded if a dwell start was valid in any of the cycles
``t + 1`` to ``t + 11``.

Predictor
---------

The plan has ``PLAN_LENGTH`` entries (1 to 256). Each entry has a state word in
``u_state_ram`` and a gain word in ``u_gain_ram`` at the entry's address.

.. list-table:: State word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``ph``
     - predicted phase, the top 16 bits of the phase word at sample 2
   * - 39:16
     - ``dop``
     - Doppler, frequency word bits 31:8 (signed)
   * - 51:40
     - ``rate``
     - Doppler rate, ``R = sext(rate) * 2^12`` (signed, ``2^12 * fs^2 / 2^52`` a step: about 17.8 kHz/s at 140 Msample/s, 20.5 kHz/s at 150)
   * - 63:52
     - ``tim``
     - search window start, in samples from the dwell start (unsigned)

.. list-table:: Gain word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``g_phase``
     - phase gain, unsigned, 1024 = 1
   * - 19:10
     - ``g_doppler``
     - Doppler gain
   * - 29:20
     - ``g_timing``
     - timing gain
   * - 39:30
     - ``g_pilot``
     - pilot loop gain
   * - 47:40
     - ``sosf_index``
     - SOSF Walsh-Hadamard index ``w``
   * - 50:48
     - ``format``
     - pilot format
   * - 63:51
     - ``gap``
     - revisit gap, from this dwell's start to the entry's next dwell, in units of 4,096 samples

Preset
~~~~~~

The preset of an entry is read straight from its words:
``P = {ph, 16'h0000}``, ``F[51:20] = {dop, 8'h00}`` with ``F[19:0] = 0``,
``R = sext(rate) * 2^12``, window start ``tim``, and the gains, SOSF index and
format for the dwell. The predictor holds the words of the *next* entry in
preset registers. It reads them from the RAMs at each dwell start (and when
tracking is enabled), and every later write to that entry, by the host or by an
update, also writes the preset registers. The preset therefore equals the RAM
content of the next entry, except while the entry index's divide runs and
while a read is in flight (Dwell boundaries).

Update and propagation
~~~~~~~~~~~~~~~~~~~~~~

After the record of a tracked dwell is formed, the predictor computes the
entry's new state from the words that the dwell started with. For a locked
dwell:

* ``phi16 = wrap(round(phi, 16), 16)`` (16-bit signed), ``f24 = round(f, 8)`` (signed),
  ``et = kp - K/2`` (signed);
* ``ph_u = wrap(ph + round(g_phase * phi16, 10), 16)``;
* ``dop_u = sat(dop + round(g_doppler * f24, 10), 24)``;
* ``tim_u = min(4095, max(2, tim + round(g_timing * et, 10)))``.

For an unlocked or aborted dwell ``ph_u = ph``, ``dop_u = dop``, ``tim_u = tim``.
The state is then carried over the revisit gap:

* ``ph_n = wrap(ph_u + (dop_u * gap) * 16, 16)``;
* ``dop_n = sat(dop_u + round(rate * gap, 4), 24)``;
* ``tim_n = tim_u``, ``rate_n = rate``.

``{tim_n, rate_n, dop_n, ph_n}`` is written back to the entry, unless the host
has written that entry's state word since the dwell started, in which case the
write-back is cancelled and the host's value stands. A short dwell's update is
dropped, and a stale start's write-back is cancelled (Dwell boundaries).

A dwell of the same entry that starts in cycle 35 or later, cycle 0 being the
last sample of its predecessor's window, takes the update, unless it is a
restart, which keeps the words of the dwell that it restarts. With a
``PLAN_LENGTH`` of 1, one that starts before the write-back has landed, an
aborting start included, takes the words from before it, and its own
write-back replaces it.

Dwell boundaries
----------------

* Tracking is enabled by ``CONTROL.track_enable``. Setting it makes entry 0 the
  next entry and reads its preset. A dwell is *tracked* when tracking is
  enabled at its start. Clearing the bit takes effect at the next dwell start.
* At a tracked dwell's start the preset registers become the dwell's own words,
  the entry index advances (``0, 1, ..., PLAN_LENGTH - 1, 0, ...``), and the
  next entry's preset is read.
* The preset loads the NCO at sample 1, so that sample 2 is the first one
  derotated with it. Samples 0 and 1 keep the previous words. An untracked dwell
  loads the register-bank words ``NCO_PHASE``, ``NCO_FREQUENCY`` (into
  ``F[51:20]``, fraction 0) and ``NCO_RATE`` at sample 1 instead, with the
  values they hold when the dwell starts, as a tracked dwell takes its preset.
* A dwell start aborts a search still in progress. The aborted dwell's record is
  sent with the aborted flag and the predictor propagates its entry without an
  update. The start also clears the lock and the pilot loop, and discards any
  pilot correction still in flight.
* A dwell with no peak above the threshold gives a record without the locked
  flag. The pilot tracker stays idle and the predictor propagates without an
  update.
* A dwell should be at least 16 valid samples long, which keeps every tracked
  dwell start clear of the next case, unless it is a short dwell as described
  below.
* A tracked dwell start makes the predictor read the words of the entry that
  is then next. The read takes the RAM words of the seventh cycle after the
  start, and they are in the preset registers for a dwell that starts 10 or
  more cycles after it. A tracked dwell takes the words that the preset
  registers hold at its start. The read is *in flight* from the cycle in
  which it is issued, the sixth after the start, through the ninth, when its
  words move on from the preset registers to the shadow registers.
* A tracked dwell that starts while a read is in flight is a *stale start*.
  That is 6 to 9 cycles after the latest tracked dwell start, a restart
  included, unless a write that sets ``track_enable`` has issued a read since.
  The dwell takes the next entry's index with the words that the preset
  registers hold: the previous dwell's words or those of an earlier read that
  has landed since (its own entry's with a ``PLAN_LENGTH`` of 1), with any host
  write to the next entry that landed while the read was in flight. Its NCO
  preset, window, SOSF index and gains follow from those words, and its record
  carries its own plan index.
  Its write-back is cancelled, as for a dwell whose entry the host writes
  after its start: its entry is not written and keeps the state it had, and
  the propagation over the revisit gap is not applied. So no entry is ever
  written with an update computed from another entry's words. A restart in
  the 5 cycles after a stale start keeps the cancel (below). The read that a
  write setting ``track_enable`` issues is in flight in the first to fourth
  cycles after the write takes effect, and a tracked start then is cancelled
  in the same way. Only the cycle in which that write takes effect is free
  (interface document, Registers), and a start 6 to 9 cycles after a tracked
  start whose divide that write ended is not stale when no read is in flight.
* A tracked dwell's search is in progress from its start until its estimate,
  the CORDIC included. A dwell start while it is in progress aborts it, and the
  aborted estimate goes to the predictor in the cycle of that start, even where
  the CORDIC finishes in that cycle. No later estimate of that dwell follows.
* A tracked dwell start runs the entry index's divide in the 5 cycles after it,
  and the divide sets the next entry at the end of the fifth. A tracked start
  in one of those 5 cycles, the fifth included, starts the 5 cycles again from
  its own cycle.
* A dwell start in one of those 5 cycles (a glitch on ``smp_in_tuser``, for
  example) ends the tracked dwell as a *short dwell*. Its record is sent as for
  any aborted dwell, with the aborted flag and its plan index, and it goes into
  the history. The predictor drops its update, so its entry is not written and
  keeps the state it had before the short dwell. The propagation over the
  revisit gap is not applied either. The update is dropped because the
  predictor's update pipeline holds one dwell at a time and can still hold the
  update of the dwell before, whose estimate came at the short dwell's start.
* A tracked dwell start in those 5 cycles restarts the same plan entry. It
  also starts the divide again, so the read of the next entry's words follows
  the restart: they are in the preset registers for a dwell that starts 10 or
  more cycles after the latest restart, and a tracked dwell 6 to 9 cycles
  after it is a stale start and takes the words that the preset registers
  hold. The
  entry index does not advance again, and the new dwell takes the same words as
  the short dwell (NCO preset, window start, SOSF index, pilot format and
  gains), because the preset registers take no write and no read while the
  divide runs. Its record carries the same plan index, and its update is
  written to that entry as for any dwell, unless the short dwell's write-back
  was cancelled. A host state write to the entry that counts as after the
  short dwell's start also counts as after the restart, and a short dwell that
  was a stale start passes its cancel on too: the cancel of the short dwell's
  write-back is ORed into the restart's, so it cancels the restart's
  write-back too. A host write to either RAM of the entry
  while the divide runs goes to the RAM only, and the restart keeps the words
  it started with. The next tracked dwell takes the following entry. A chain of
  such starts keeps restarting the same entry.
* A stale start's own read can land while its divide runs, since it was
  issued before the stale start. A restart of a stale start then takes the
  NCO preset, window, SOSF index, pilot format and gains of that read (the
  stale start's own entry), while the words its update would use stay those
  the stale start took. The restart keeps the stale start's cancel, so its
  entry is not written either way.
* An untracked dwell start in those 5 cycles ends the short dwell in the same
  way, and the entry index has advanced as for the short dwell alone. Such a
  start needs a write that clears ``track_enable`` between the two starts,
  and a register write takes effect up to 8 cycles after its handshake, so the
  host cannot place it: a start in those cycles is untracked or restarts the
  entry, in an order that is free.
* A write that sets ``track_enable`` ends the divide, and with it these 5
  cycles, early. For a dwell start within 16 cycles of that write the earlier
  dwell's update is either dropped or written to its own entry, never to
  another one, because the
  predictor also drops an estimate that arrives while its pipeline still holds
  an update. Without such a write the pipeline is always empty when an
  estimate outside the 5 cycles arrives, so that second rule never acts alone.
* The dwell words move from the shadow registers when no update reads them:
  in the first cycle, from the start on, in which neither an estimate nor
  stages 1 to 3 of an update are present. A tracked dwell that starts 6 or
  more cycles after the previous tracked start therefore always finds the
  earlier dwell's update computed from the earlier dwell's own words, and a
  stale start's update is cancelled, so every update written to an entry
  comes from that entry's own words, for any spacing of dwell starts.
* The record format and the interface do not change. A short dwell's record
  is an aborted dwell's record, and the host cannot tell it from that of a
  longer dwell that a start aborted.
* After reset, tracking is disabled. No RAM is read until configuration has set
  the tracking enable. The host must write every entry below ``PLAN_LENGTH``
  before it sets the enable, since reset does not clear a RAM.

Records and history
-------------------

Every tracked dwell gives one 128-bit dwell record (format in the interface
document) and one history entry. The history holds the last 256 records at the
address given by the record's sequence number, in ``u_history_phase_ram``
(record bits 126:63) and ``u_history_timing_ram`` (record bits 62:0, bit 63
set). A fill count, cleared by reset, tells which addresses have been written.
The host reads the history back with a configuration packet. Readback words use
the same output and never delay a dwell record by more than one transfer.

The record FIFO holds four records. A dwell record that finds it full is
dropped and counted, and the next record accepted into the FIFO carries the
lost flag and count. The estimator, the predictor and the history never wait
for the record output.

Latency budgets
---------------

Both budgets assume ``smp_in_tvalid`` high in every cycle of the window or loop.

Record
~~~~~~

From the last sample of the last SOSF symbol accepted at ``smp_in``, wherever
the SOSF lies in the window, to the record handshake with ``rec_tready`` high,
the bound is K + 40 cycles (88 at K = 48). The worst case is an SOSF at offset
0, whose window still runs K - 2 samples.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - remaining samples of the window (worst case)
     - K - 2
   * - ``smp_in`` register, complex multiply, round and saturate
     - 4
   * - broadcast, accumulate, dump mux
     - 3
   * - segment read, product, difference update, peak compare
     - 5
   * - CORDIC for frequency and phase (16 iterations each, two per cycle)
     - 16
   * - scaling and record assembly
     - 2
   * - FIFO, whose first entry is the output register
     - 1
   * - total
     - K + 29 (11 spare)

Pilot correction
~~~~~~~~~~~~~~~~

From the last sample of the last pilot symbol on ``smp_in`` to the first
``smp_out`` sample derotated with the corrected phase, the bound is 21 cycles.
Cycle 0 below is the cycle of the last pilot on-time sample. The last sample of
that symbol follows in cycle 1, so the measured figure is 17.

.. list-table::
   :header-rows: 1

   * - step
     - cycle it ends
   * - ``smp_in`` register
     - 1
   * - complex multiply (two stages), round and saturate
     - 4
   * - pilot accumulate
     - 5
   * - phase error (5-stage CORDIC, 12 iterations)
     - 10
   * - loop gain times error
     - 11
   * - NCO update (three-operand add with load mux)
     - 12
   * - sine table register
     - 13
   * - complex multiply, round and saturate
     - 16
   * - mid-die register and ``smp_out`` register
     - 18

Any register added on the sample path or the loop counts against this table.

Pass-through
~~~~~~~~~~~~

``sb_out`` equals ``sb_in`` delayed by exactly two cycles. The first stage sits
in the corridor's south part, the second in its north part. The stages have no
reset, so ``sb_out`` is defined from the second cycle after ``sb_in`` is driven.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - ports used
   * - ``u_segment_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - segment sums, last four segments of each offset
     - A write, B read
   * - ``u_difference_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - differential accumulators
     - A read, B write
   * - ``u_history_phase_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - record bits 126:63 of the last 256 dwells
     - single port
   * - ``u_history_timing_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - record bits 62:0 of the last 256 dwells
     - single port
   * - ``u_state_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - state word of each plan entry
     - single port
   * - ``u_gain_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - gain word of each plan entry
     - single port

Segment and difference words hold I in bits 15:0 and Q in bits 31:16. Every
macro output goes straight into a flip-flop placed at its pins. A_DLY and B_DLY
are tied to 1, the BIST pins are tied off and the bit masks are all ones. The
wrappers hold every memory enable low while ``scan_en`` is high. Read data
arrive 5.11 to 5.33 ns after the clock at the slow corner (at a 0.19 ns clock
slew and 5 fF), which leaves about 0.8 ns of the 6.667 ns cycle to the
capturing flip-flop (Timing at 150 MHz, SRAM reads and writes). The two
history macros share one address and one read bus, and each has its own write
data, so that a dwell record writes both of its words in one cycle. The single-port RAMs are shared between the
datapath and configuration, with the datapath first.

Clocks, reset and test
----------------------

* One clock, ``clk``: 6.667 ns in mode ``func``, 20 ns in mode ``shift``. Setup
  uncertainty 0.21 ns, hold 0.05 ns and 5% on-chip variation in both modes.
* ``rst_n`` is asynchronous and active low. It is asserted at once and released
  through ``reset_synchronizer`` (two stages). Its minimum length is 4 clock
  cycles. Reset clears every register but the pass-through stages and the
  RAMs, at once and without a clock edge. This includes the chip flags of a
  search window in progress, so the correlator array is idle after reset until
  the next window begins.
* We call cycle 0 the cycle in which ``rst_n`` rises, the one that ends at the
  first clock edge that samples it high. While ``rst_n`` is low and in cycles 0
  and 1, ``cfg_tready``, ``rec_tvalid`` and ``smp_out_tvalid`` are low and
  samples on ``smp_in`` are dropped. The sample of cycle 2 is the first one
  taken. ``cfg_tready`` comes from a register and is high from cycle 3, so the
  first configuration word is accepted in cycle 3.
* Full scan with 8 chains stitched by location, balanced within 5%, through
  ``scan_in[7:0]`` and ``scan_out[7:0]`` with ``scan_en``. In ``scan_mode`` the
  synchronizer is bypassed so that ``rst_n`` controls every reset directly.
  ``scan_out`` is tied low in the RTL until stitching.
* Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test
  enable on ``scan_en``. Five unit gates (correlator array, pilot tracker,
  predictor, register bank, record output) and the register groups behind
  them and elsewhere are listed under Clock gating below.
* Sign-off modes: ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift``
  (``scan_mode`` = 1, ``rst_n`` = 1). ``scan_en`` is 1 while the chains shift,
  but ``shift`` times it as an input with the mode's 8 ns budget, so that its
  change between shift and capture is checked at every scan flip-flop, clock
  gate and SRAM enable.
* Mode ``capture`` (``scan_en`` = 0, ``scan_mode`` = 1, 20 ns clock, 8 ns port
  budgets) is the scan capture cycle: ``rst_n`` reaches every clear directly,
  so its release is timed by recovery and removal against ``clk``. Our timing
  holds it at both corners; the sign-off command times ``func`` and ``shift``
  only.
* Chains end on a flip-flop that does not capture an SRAM output, so that
  ``scan_out`` holds no unknown value in ``func`` after reset, and never on
  the synchronizer, whose two flip-flops are not on a chain.

Clock gating
~~~~~~~~~~~~

The kit's flip-flops have no enable pin, so every register that keeps its
value in some cycles needs a hold multiplexer in front of it unless its clock
is gated. Release 1.0 had five unit gates and 2,360 registers behind a hold
multiplexer (synthesis of commit 34ff4a1). From release 1.1 every register
group of 8 bits or more that loads under one condition has a clock gate of its
own, and its registers load on every edge of their gated clock with no
multiplexer.

The gates are instantiated in the RTL through the ``clock_gate`` wrapper. We
tried the synthesis tool's own gating on the release RTL first: it gated 239
bits with 49 gates, in sets of about five bits, and left every register behind
the five unit gates with its multiplexer (runs/clock_gating.rst). Gates in the
RTL give each group one gate, an enable that the RTL names, and an idle
behaviour that the testbench can check. The equivalence check compares the
netlist with this RTL as before.

Every gate is an ``sg13g2_slgcp_1``. Its enable is the group's load condition
ORed with the inverted unit reset, so every gate is open in reset. Every
gated register has an asynchronous clear and is cleared at once, as every
other register is. The open gate serves only a simulation that starts with
the reset already asserted: it sees no falling edge of the reset, so the
registers take their reset value at the first clock edge, which the gate must
pass.
Its test enable is ``scan_en``, so every gate is open in scan shift and every
register is clocked there. In capture (``scan_en`` low) a gate follows its
enable, which comes from registers on the chains or from ports. A gate inside
one of the five gated units takes that unit's gated clock, so it sits behind
the unit gate.

A group of under 8 bits keeps its hold multiplexer. A ``sg13g2_mux2_1`` is
18.1 um2 and the gate 30.8 um2. A gate of up to 8 registers drives them
within the fanout limit without a buffer, so by area alone a gate pays from
two bits on. The threshold is set by the clock tree instead: every gate is a
branch that the tree builder must balance against the rest, and the gated
netlist's tree already spreads its register arrivals about twice as wide as
release 1.0's (runs/signoff_run17.rst). The groups of 2 to 7 bits in the
design hold 35 bits in 10 groups (the parser's phase, index and error count,
the lost-record count, the combiner's segment, the reference's window count,
the CORDIC step counters, the pilot tracker's symbol, the register bank's
enables). Gating them would save about 330 um2 of 715,000 um2 of cells and the
clock power of 35 flip-flops, for 10 more branches, so they keep their
multiplexers.

No gate of their own:

* the every-cycle datapath, registers that load on every edge of their clock
  (sample registers, the derotator and correlator pipelines, the predictor's
  update pipeline and its RAM capture registers); those inside one of the
  five gated units stop when the unit gate closes. Up to release 3.0 this
  list also held the differential combiner's stages, the pilot tracker's
  CORDIC stages and the history capture registers, which release 3.1 gates
  (Workload power);
* the pass-through stages, which load on every clock and have no reset;
* the NCO phase and frequency accumulators, whose one-cycle pilot-correction
  loop is the design's known timing risk; the frequency-rate word behind them
  is gated;
* the reset synchronizer.

The unit gates keep the enables and idle cycles of release 1.0. Two of them
must be closed in the idle cycles given below, with a reset cycle (the two
release cycles included) counted as activity for both.

.. list-table::
   :header-rows: 1

   * - gate
     - active cycles
     - closed in every cycle out of reset
   * - correlator array
     - from the first sample of a search window to the first valid sample
       after its last one, or to the dwell start that ends the search
     - more than 8 cycles after the last active cycle
   * - predictor
     - dwell starts and cycles with ``cfg_tvalid`` high; the end of a search
       window (its last sample, or the dwell start that aborts it)
     - more than 16 cycles after the last dwell start or cycle with
       ``cfg_tvalid`` high, and more than 48 cycles after the last window end

The register groups below are gated. The enable is given in words with its RTL
name. A group holds its value in every cycle in which its enable is low, and
the last column says when that is. Instances inside a generate loop carry its
block name (``g_offset[k]``, ``g_broadcast[g]``, ``g_entry[i]``).

.. list-table::
   :header-rows: 1

   * - unit, gate
     - registers (bits)
     - enable
     - idle
   * - sample input, ``u_count_gate``
     - ``sample_index``, ``expect_sample_one`` (17)
     - a valid sample (``smp_in_tvalid``)
     - every cycle with ``smp_in_tvalid`` low
   * - sample input, ``u_dwell_gate``
     - the dwell words ``dwell_*`` (134)
     - a dwell start (``start_now``)
     - every cycle without a valid sample with ``smp_in_tuser`` high
   * - NCO, ``u_rate_gate``
     - ``rate`` (32)
     - sample 1 of a dwell (``load_now``)
     - every cycle that does not carry sample 1 of a dwell
   * - derotator, ``u_output_gate``
     - ``smp_out_tdata``, ``smp_out_tuser`` (25)
     - an output sample next cycle (``middle_valid``)
     - every cycle after which ``smp_out_tvalid`` is low
   * - SOSF reference, ``u_symbol_gate``
     - ``running``, ``symbol``, ``scrambler``, ``position`` (24)
     - a chip for offset 0 or a dwell start (``symbol_load``)
     - every cycle without a chip and without a dwell start
   * - correlator array, ``g_offset[k].u_accumulator_gate`` (32)
     - both accumulators of offset k (34 each)
     - a valid sample in the group's broadcast register while offset k holds
       a chip (``active``)
     - every cycle whose broadcast register holds no valid sample, and every
       cycle in which offset k holds no chip
   * - correlator array, ``g_broadcast[g].u_tap_gate`` (4)
     - the chip flags of offsets 8g to 8g + 7, offset 0 aside (28 or 32)
     - a sample in the group's broadcast register or a dwell start (``tap_load``)
     - every edge of the array's gated clock at which the broadcast register
       holds no sample and that is no dwell start
   * - peak search, ``u_peak_gate``
     - best metric, offset, D and S words (91)
     - a final word that beats the best so far, or offset 0 (``peak_load``)
     - every cycle without such a final word
   * - angle estimator, ``u_iteration_gate``
     - CORDIC ``x``, ``y`` (40)
     - CORDIC iterations (``iterating``)
     - outside the 16 iteration cycles after a peak; a dwell start ends the
       span from the next cycle
   * - angle estimator, ``u_angle_gate``
     - ``angle`` (32)
     - an iteration result (``angle_valid``)
     - outside the iteration results
   * - angle estimator, ``u_multiplicand_gate``
     - ``frequency_angle`` (32)
     - z_D ready (``frequency_load``)
     - every cycle but one per search
   * - angle estimator, ``u_frequency_gate``
     - ``frequency_sum`` (32)
     - the eight steps of the frequency product (``frequency_load | frequency_running``)
     - from the estimate, or the end of the eight steps after an aborted
       search, to the next search's ``frequency_load``
   * - angle estimator, ``u_window_gate``
     - ``search_window_start`` (12)
     - a dwell start
     - between dwell starts
   * - differential combiner, ``u_dump_gate``
     - ``dump_stage_offset``, ``dump_stage_segment`` (10)
     - a dump requested (``dump_request``)
     - every cycle without a dump request
   * - differential combiner, ``u_read_gate``, ``u_product_gate``,
       ``u_rounded_gate``, ``u_update_gate``
     - the data registers of the read, product, rounding and update stages
       (108, 135, 106, 74)
     - a dump in the stage before (``dump_valid``, ``read_valid``,
       ``product_valid``, ``rounded_valid``)
     - every cycle in which the stage before holds no dump
   * - pilot tracker, ``u_first_gate``
     - ``first_index``, ``armed_tag`` (18)
     - an arm outside a dwell-start cycle (``first_load``)
     - every other cycle
   * - pilot tracker, ``u_countdown_gate``
     - ``countdown`` (13)
     - a valid sample of an armed dwell from its first on-time pilot (``countdown_load``)
     - while unarmed or waiting for the first field, and after a cycle without a valid sample
   * - pilot tracker, ``u_sum_gate``
     - both field sums (36)
     - an on-time pilot sample on the derotated stream (``event_derotated[2]``)
     - every other cycle
   * - pilot tracker, ``u_turn_gate``, ``u_early_gate``, ``u_middle_gate``,
       ``u_late_gate``, ``u_error_gate``, ``u_correction_gate``
     - the data and tag registers of the five CORDIC stages and of the
       correction output (47, 79, 79, 69, 20, 30)
     - a field result in the stage before (``field_valid``, ``turn_valid``,
       ``early_valid``, ``middle_valid``, ``late_valid``, ``error_valid``)
     - every edge of the unit's gated clock at which the stage before holds
       no field result
   * - predictor, ``u_current_gate``
     - ``current_entry`` (8)
     - a tracked dwell start (``tracked_start``)
     - between tracked dwell starts
   * - predictor, ``u_divide_gate``
     - entry divide ``divide_step``, ``remainder``, ``divisor`` (29)
     - a tracked dwell start or the divide running (``divide_load``)
     - outside the six cycles from a tracked dwell start
   * - predictor, ``u_next_gate``
     - ``next_entry`` (8)
     - tracking start or the last divide step (``next_load``)
     - every other cycle
   * - predictor, ``u_preset_state_gate``, ``u_preset_gain_gate``
     - ``preset_state``, ``preset_gain`` (64 each)
     - a write to the next entry's word, or its preset read landing (``state_hit | state_load``, ``gain_hit | gain_load``)
     - every other cycle
   * - predictor, ``u_shadow_gate``
     - ``shadow_words`` (107)
     - a preset change, or the cycle after a wanted transfer, while no
       transfer is wanted (``shadow_load``)
     - from a tracked dwell start until its transfer, and while the preset is
       unchanged, except the cycle after a transfer
   * - predictor, ``u_dwell_gate``
     - ``dwell_words`` (107)
     - a transfer wanted in a cycle with no estimate and no update in stages 1 to 3 (``dwell_load``)
     - every other cycle
   * - predictor, ``u_pipeline_gate``
     - ``pipeline_entry`` (8)
     - an estimate that the predictor takes (``estimate_taken``), which excludes a short dwell's
     - every other cycle
   * - predictor, ``u_writeback_gate``
     - ``writeback_data`` (64)
     - stage 4 of the update (``s4_valid``)
     - every other cycle
   * - predictor, ``u_rate_gate``
     - ``s3_rate_step``, ``s3_rate_carry`` (22)
     - stage 3 not valid (``~s3_valid``)
     - the cycle three after an estimate that the predictor takes, where the shared gap multiplier gives the phase advance
   * - register bank, ``u_length_gate``, ``u_threshold_gate``, ``u_phase_gate``, ``u_frequency_gate``, ``u_rate_gate``
     - ``plan_length`` (9), ``threshold`` (17), ``nco_phase``, ``nco_frequency``, ``nco_rate`` (32 each)
     - a register write to that register's index
     - every other cycle
   * - configuration parser, ``u_slot0_gate``, ``u_slot1_gate``
     - the two input slots (33 each)
     - a word taken into the slot or consumed
     - every cycle without a ``cfg`` handshake or a consumed word
   * - configuration parser, ``u_count_gate``
     - ``words_left`` (8)
     - a word consumed outside a discarded packet
     - while no word is consumed and through a discarded packet
   * - configuration parser, ``u_register_gate``
     - register write index and data (35)
     - a register data word consumed
     - every other cycle
   * - configuration parser, ``u_entry_gate``, ``u_data_low_gate``, ``u_data_high_gate``
     - ``host_write_entry`` (8), RAM write data halves (32 each)
     - a header word or a grant, the first and the second data word of a RAM entry
     - every other cycle
   * - record output, ``u_record_gate``
     - ``dwell_record``, ``sequence_number`` (135)
     - an estimate (``estimate_valid``)
     - every cycle without an estimate
   * - record output, ``g_entry[i].u_entry_gate`` (4)
     - FIFO entry i, entry 0 being ``rec_tdata`` (128 each)
     - a push into entry i, or a handshake that shifts a record into it (``entry_load[i]``)
     - every cycle without either
   * - history port, ``u_scan_gate``
     - readback scan address and count (16)
     - a readback header taken or a scan step
     - while no readback runs, and while a read is in flight or a record waits
   * - history port, ``u_address_gate``
     - ``history_address`` (8)
     - a dwell record written or a readback read issued
     - every other cycle
   * - history port, ``u_write_data_gate``
     - ``phase_write_data``, ``timing_write_data`` (128)
     - a dwell record written
     - every other cycle
   * - history port, ``u_fill_gate``
     - ``fill`` (9)
     - a dwell record written while fewer than 256 are held
     - between dwell records and once 256 are held
   * - history port, ``u_phase_capture_gate``, ``u_timing_capture_gate``
     - the two RAM capture registers (64 each)
     - the second cycle after a readback read is issued (``read_flight[1]``),
       the third in ``contrail_bht_512`` (``read_flight[2]``)
     - every other cycle
   * - history port, ``u_phase_word_gate``, ``u_timing_word_gate``
     - the two readback words (64, 63)
     - the phase or timing word of a readback read arriving
     - every other cycle

In the synthesized netlist of release 1.1, 113 registers keep a hold
multiplexer: 58 bits of the two NCO accumulators, which are never gated, and
55 single control bits and small fields of up to 7 bits.

Some enables come from input ports: ``u_count_gate``, ``u_dwell_gate`` and
the NCO's ``u_rate_gate`` from ``smp_in``, because the words they load are
read in the next cycle, and the record FIFO's entry gates from
``rec_tready``. A gate's clock arrives about 0.5 to 1.2 ns before its
registers' clock, so its enable has that much less time. In release 1.1 at
7.14 ns (run 17) the latest enable was the peak search's, after its 17-bit
metric compare (+0.142 ns at the slow corner, our timing with fill), then the
FIFO entry gates (+0.664 ns) and the NCO rate gate (+0.981 ns). Release 2.0's
figures at 6.667 ns are in its record (runs/release_2_0.rst).

Workload power
~~~~~~~~~~~~~~

Release 3.0 draws 27.74 mW on the bench's workload by the sign-off command
(run 33), against a budget of 27.9 mW at 150 MHz. Its instance table splits
the figure as follows (runs/release_3_1.rst has the analysis by unit and by
gate).

.. list-table::
   :header-rows: 1

   * - group (run 33, sign-off)
     - cells
     - mW
   * - flip-flops
     - 5,620
     - 14.90
   * - clock tree buffers, with their wires
     - 1,110
     - 5.33
   * - combinational logic, repair and port buffers included
     - 88,039
     - 5.55
   * - SRAM macros
     - 6
     - 1.81
   * - clock gates
     - 88
     - 0.15

A flip-flop that takes every clock edge costs about 5 uW even when its data
hold, and about 10 to 12 uW when they toggle. One whose gate is mostly
closed costs about 1 uW. Four groups take every edge and hold in most of
them:

* the differential combiner's five pipeline stages (433 bits, 2.47 mW), which
  load on every edge although a dump passes them in 9.6% of the workload's
  cycles;
* the pilot tracker's five CORDIC stages and its correction output (306 bits,
  about 1.6 mW), behind the unit gate, which is open in 96.7% of cycles while
  a pilot field passes the stages in 0.08% of them. ``armed`` holds the gate
  open in 66.0% of cycles, and the first-symbol flag ``event_product[1]``
  (``symbol`` equal to 0, which is where the count rests while the tracker is
  idle) in most of the rest;
* the history port's two RAM capture registers (128 bits, 0.82 mW), which
  load on every edge while a readback read arrives in none of the
  workload's cycles;
* the NCO's frequency accumulator (52 bits, 0.30 mW), which stays ungated
  with the phase accumulator, since both sit on the pilot correction loop.

The pass-through stages (392 bits, 4.38 mW) and the derotator's pipeline
(2.25 mW) load on every edge by design, and their data change on most edges.

Release 3.1 changes the following, in this order. Each saving is an estimate
from run 33's instance table and activity, before any layout.

.. list-table::
   :header-rows: 1

   * - change
     - registers
     - estimated saving
     - cycle behaviour that it must keep
   * - a gate for each stage of the differential combiner, enabled by the
       valid flag of the stage before (``dump_request``, ``dump_valid``,
       ``read_valid``, ``product_valid``, ``rounded_valid``)
     - 433 bits in 5 groups; the valid flags stay on the free clock
     - 2.1 mW of flip-flops and some of the leaf buffers under them
     - a stage's data registers hold the same value as in release 3.0 in every
       cycle in which its valid flag is high; nothing reads them otherwise but
       the RAM address and data pins while the RAM is disabled, and the peak
       search's compare, which ``final_valid`` masks
   * - a gate for each CORDIC stage and the correction output of the pilot
       tracker, behind the unit gate, enabled by the valid flag of the stage
       before (``field_valid`` to ``error_valid``)
     - 306 bits in 6 groups; the valid flags stay on the unit gate's clock
     - 1.5 mW
     - as above; ``correction`` and ``correction_tag`` are read by the NCO only
       with ``correction_valid``
   * - the pilot tracker's first and last symbol flags (``event_product[1:0]``)
       loaded low outside a pilot sample, since they are read only with the
       pilot flag
     - the unit gate's registers, about 70 bits that stay on its clock
     - about 0.3 mW of flip-flops and leaf buffers, from 30 points less of
       the unit gate's open time
     - the field sum and ``field_valid`` take the flags only with
       ``event_derotated[2]``, whose value is unchanged
   * - a gate for each history capture register, the phase word's enabled two
       cycles after a readback read is issued (``read_flight[1]``) and the
       timing word's a cycle later (``read_flight[2]``)
     - 128 bits in 2 groups
     - 0.8 mW
     - each capture register holds, in the cycle that the readback record
       takes it, the RAM word that release 3.0 held then; a RAM's outputs
       change only on an enabled read, never on a write, and hold through a
       reset
   * - a clock buffer in each SRAM clock pin's own region, with at most 300 um
       of routed clock wire to the pin
     - the six macros' 8 clock pins
     - small; the aim is the clock slew at ``u_state_ram`` and ``u_gain_ram``
       (review row F7)
     - none at the ports
   * - the repair's setup in hand, set from the gap measured between the
       global route's estimate and the extraction, not more
     - repair buffers (1.92 mW of rebuffers in run 33)
     - up to a few tenths of a mW, after layout
     - none at the ports

Every new gate follows the rules above: its enable ORed with the inverted
unit reset, so that it is open in reset, and ``scan_en`` as its test enable.
The stage gates of the pilot tracker take the unit gate's clock. The valid
flags stay where they are, so the latencies, the dwell-start kills and the
tag compare are those of release 3.0. The NCO accumulators, the pass-through,
the derotator pipeline and the correlator's broadcast registers keep their
clocks.

The ports keep release 3.0's cycle behaviour in functional mode from a reset
on, which our lockstep simulation checks on every run of the bench. A scan
phase is different in every release: the chains are stitched by location for
each layout, so their order and the values that a capture cycle loads are the
netlist's own. A gated register keeps its shifted-in bit in a capture cycle in
which its gate is closed, where release 3.0 loaded its input. The functional
state after a scan phase is therefore defined only after the next reset
(review rows P1 and P2).

The changes sum to about 4.7 mW of the 27.74, and the target is 25.1 mW by
sign-off, a tenth of the budget in hand. The analysis (runs/power_analysis_3_0.rst)
reads up to 5.7 mW from the same changes, with each leaf buffer's power shared
out over its registers.

Clock tree
~~~~~~~~~~

The tree is built within the kit's fanout limit of 8 at every level (clusters
of 8) with a skew bound of 0.10 ns.

The tree builder clusters sinks by distance and does not see the macros
between them, and release 3.0's stack stands in the middle of the north
half. The core is therefore cut into regions before the tree is built: the
band below the stack, the areas west and east of it, and each half of each
channel. Two regions are apart where no path with one bend joins them clear
of the stack: west and east, the band and either channel, and the two
channels. Where a clock net's driver and loads lie in two regions that are
apart, the loads of each region other than the driver's move to a
``sg13g2_buf_8`` of their own: at the channel's mouth for a half channel,
several at one mouth spread over its height, and at the stack's nearer lower
corner for the others, which every region reaches. The builder keeps these
buffers (they are dont_touch while it runs) and builds a tree below each.
Without them, branches ran round the stack on twice the wire they were
priced at, and the spread of the register arrivals was 0.39 ns by our
timing (runs/floorplan_3_0.rst). Its estimates come from the extraction
rules, so the skew it balances on is the skew that extraction later shows.

The builder also moves clock gates as it places its own buffers. In release
3.1 it took a history capture gate 400 um from its registers into the
predictor channel, and the gate's trunk ran 2,000 um round the stack, so the
gates are held at their placed sites, their loads' centroids, while the tree
is built.
With the gates held, release 3.1's routed arrivals still came 0.18 ns
later on average than the tree stage's estimate, and their spread 0.1 ns
wider, most of it on the root tree's trunks of 1,300 to 1,800 um.

The tree builder would hang the SRAM clock pins on a tree of their own, so
they are taken off the clock net while it is built. Each then gets an
``sg13g2_buf_8`` of its own on the input net of the nearest leaf buffer of the
ungated register tree, placed beside that leaf, so that the leaf's net gains
only one input and the long wire to the SRAM pin hangs on the new buffer. The
constraints are read again after the tree with
propagated clocks, and timing is repaired at the slow and fast corners with a
hold margin of 0.05 ns, 0.10 ns at the SRAM inputs. ``scan_en`` is left free
during repair, so shift paths get their hold repair, and it has a buffer tree
of its own. Every pin of the tree is held to the clock transition limit below.

The 88 clock gates of release 1.1 doubled the spread of the register
arrivals (0.231 ns by sign-off in release 1.2, against 0.119 ns in release
1.0), and release 2.0 brings it back under 0.15 ns by sign-off. The tree
builder balances the gated branches against the rest on average but leaves
tails: the registers right behind a unit gate, whose other loads are clock
gates, arrive 12 to 100 ps before those behind its sub-gates, and long trunk
branches such as the corridor's arrive late, since the builder's estimate
prices long trunk wires at about half of extraction (runs/clock_tree_2_0.rst).
Two steps even them out:

* At the tree stage, each tree buffer whose registers all arrive before the
  mean, by more than 0.04 ns on average, takes the cell size that brings their
  average nearest the mean, within a 0.20 ns slew aim.
* After detailed routing, a balance stage extracts the routed wires (without
  fill, at the slow corner, with the LEF's via cut resistances, as sign-off's
  extraction has them) and works in six rounds. It first upsizes any tree
  buffer whose loads see more than 0.20 ns. It then puts a buffer in front of
  each topmost branch whose registers all arrive before a 0.08 ns window about
  the mean arrival, sized to bring the branch's mean nearest the registers'
  mean, and gives a leaf whose registers all arrive after the window a parent
  of its own beside its old one, where the parent's net stays within the
  fanout limit of 8. Last it resizes tree buffers above the registers outside
  the window, one move at a time. No move may widen the spread, and every
  slew must stay within the aim or not grow. The changed cells are legalized
  and their nets routed again before the next round's extraction. Each
  round's moves change the routes that the next round starts from. On
  release 3.1's first tree with held clock gates, two rounds left 0.165 ns
  and six 0.112 ns.

The metal fill comes after the balance, which does not see it, and adds up
to 0.02 ns to the spread of release 3.1's arrivals. A uniform rise of
the capacitance would not stand for it, since the fill loads the tree's
branches unevenly.

Repair
~~~~~~

Repair keeps 25% of every slew limit in hand at global route, and after the
first repair it repairs the slews again on the routes of the nets that it
made, since until they are routed their estimates run straight across the
macros. After the clock balance, a last repair works on the extraction of
the routed wires at both corners, with the LEF's via cut resistances: slews,
then setup by cell sizing and pin swaps alone, with 0.35 ns of setup in hand
for the fill to come (about 0.08 to 0.16 ns on the worst path) and the
difference between extractions, then hold. Slew repair may add a few buffers
and hold repair adds delay buffers (4 and 241 in release 2.0's layout), whose
nets the router routes incrementally, with every other net keeping its
wires.

Global route reserves 65% of Metal2's tracks for the cells' pins, which
speeds detailed routing. Its last incremental route, after the second slew
repair, reserves 60%: in release 3.1 the reserve had left one gcell edge
beside the stack's east side a track over, on nets that climb to the
predictor channel's mouth, while every edge had free tracks.

The repairs keep 0.35 ns of setup in hand at the tree and global route
stages. We measured the gap that it covers on release 3.0's run 33
(runs/power_analysis_3_0.rst, setup gap): from the global route's estimate to
the routed wires before the routed repair, the NCO's phase to the sine table
lost up to 0.335 ns and the pilot tracker up to 0.299 ns. The margin stays
at 0.35 ns, the least that covers those two classes. Setup repair after
placement cost 14,225 um2 and about 1.0 mW by sign-off in run 33.

Transition limits
~~~~~~~~~~~~~~~~~

The constraints hold every pin of the clock tree to 0.23 ns and every other
pin and port to 0.64 ns (``set_max_transition -clock_path`` on ``clk`` and
``set_max_transition`` on the design). The limits are set once, in the
constraints that both modes read, because a net's edge does not depend on the
mode and the functional period is the one that binds. They are in the
constraints before the first repair and hold through every stage. They come
from the kit's Liberty at the slow and fast corners and from the period:

* The standard cells are characterized for input slews from 0.0186 to
  2.5074 ns, and every output has a ``max_transition`` of 2.5074 ns at both
  corners. The delay tables step through 0.0186, 0.0966, 0.174, 0.3294,
  0.6408, 1.263 and 2.5074 ns, and the setup and hold tables through 0.0186,
  0.516, 1.263 and 2.5074 ns.
* The SRAM inputs (clock, address, data, enables, masks) are characterized up
  to 0.5952 ns at the slow corner and 0.38 ns at the fast one, which is also
  their ``max_transition`` (1.0 ns on ``A_DLY`` and the BIST enable). Their
  slews are measured between 30% and 70% of the supply with a slew derate of
  0.5, so a figure in their tables is 0.8 of a full ramp, and the cells' between
  20% and 80%, 0.6 of a full ramp. The timer compares the numbers as they
  stand, which lets through an edge a third slower than the macro's limit. Our
  timing therefore holds the SRAM inputs to 0.75 of their limit in the cells'
  terms, 0.446 ns at the slow corner and 0.285 ns at the fast one, and fails
  on any pin over it.
* Clock: the sign-off command allows 150 ps at the register clock pins at the
  typical corner. Around that transition the tree's buffers
  (``sg13g2_buf_4`` to ``sg13g2_buf_16``) take 1.54 times as long to rise at
  the slow corner as at the typical one, so 150 ps becomes 0.23 ns at the slow
  corner. That is 3.4% of the 6.667 ns period and below the SRAM clock pins'
  0.38 ns at the fast corner. From a 0.1 ns edge to a 0.23 ns one, a scan
  flip-flop's clock-to-output grows by about 50 ps at the slow corner.
* Data: 0.64 ns, just under the delay tables' 0.6408 ns point and under a
  tenth of the 6.667 ns period (0.667 ns). Below that point every cell's delay
  comes from the five lowest rows of its tables, where the cells were
  characterized most densely. At the slow corner a scan flip-flop's setup time
  is about 0.19 ns longer with a 0.64 ns edge at D than with a sharp one,
  against about 0.35 ns with a 1.75 ns edge. Release 1.2 held
  data to 1.75 ns, a quarter of its 7.14 ns period, because its base layers
  came from release 1.1, which was built with no limit and had 2,249 pins at
  the slow corner over 0.64 ns (runs/transition_limits.rst). Release 2.0 has
  new base layers, and at the shorter period a slow edge is a larger share of
  the cycle, so it takes the tighter limit. The SRAM inputs keep their tighter
  Liberty limits, which the timer and the sign-off command apply on top.

Our timing reads the slew at every pin of the clock tree, from ``clk`` through
buffers, inverters, muxes and clock gates down to the register and macro clock
pins, and at every other pin and port, in each mode at both corners, and
``make timing`` fails on any pin over its limit. The SRAM pins' own Liberty
limits are judged by the sign-off command, not by our timing.

Port budgets
------------

These are the specification's budgets, counted from the mean clock arrival at
the registers. All minimum delays are 0. Inputs are driven by ``sg13g2_buf_4``
and outputs carry 20 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - input (ns)
     - output (ns)
   * - ``smp_in_*``
     - west, Metal3
     - 3.2
     -
   * - ``cfg_*``
     - west, Metal3
     - 2.9
     - 3.6 (``cfg_tready``)
   * - ``smp_out_*``
     - east, Metal3
     -
     - 3.6
   * - ``rec_*``
     - east, Metal3
     - 3.6 (``rec_tready``)
     - 3.6
   * - ``sb_in``
     - south, Metal4
     - 3.9
     -
   * - ``sb_out``
     - north, Metal4
     -
     - 3.6
   * - ``clk``, ``rst_n``, ``scan_*``
     - west, Metal3
     - 3.2 (``rst_n`` asynchronous)
     - 3.6

In ``shift`` every port has 8 ns input and output budgets against the 20 ns
clock.

Timing at 150 MHz
-----------------

Release 2.0 closes the function of release 1.2 at 6.667 ns. At the slow
corner a path between two scan flip-flops has the period less the 0.21 ns
setup uncertainty, a clock-to-output of about 0.50 ns and a setup time of
about 0.33 ns (0.19 ns more with a 0.64 ns edge at D), so about 5.6 ns are
left for logic, wire and the clock tree's spread, with 5% on-chip variation
on all of it. Release 1.2's layout, timed at 6.667 ns without being placed
again, misses setup by 0.331 ns at 152 endpoints (runs/release_2_0.rst). Its
worst paths are one-cycle products, CORDIC iterations and a gate enable of 24
to 29 cell levels, and 5.8 to 6.4 ns of cells each. We sort the failing
endpoints into the classes below, give each class its cause, and fix it
there. Every fix keeps the cycle behaviour at every port, the latencies and
the registers that a port or a latency table names.

Synthesis runs at the new period with the effort of release 1.1 and the same
register policy, so its estimate already shapes the adder and multiplier
trees for 6.667 ns. We changed no other setting of synthesis, because the
paths that failed were held up by the structure that the RTL writes, such as
a pre-add in front of a multiplier, and not by a choice of the tool.

Correlator array
~~~~~~~~~~~~~~~~

The dump select halved the one-hot AND-OR of the 17-bit sums and registered
the 16-bit result, so the halving's carry chain followed the select tree
(``dump_select`` to ``dump_sum``). The array now registers the two 17-bit
selections (``dump_in_phase``, ``dump_quadrature``) and forms ``dump_sum``
from them after the register, with the same value in the same cycle. An
accumulator's restart was ``tap_first & broadcast_valid``, though an
accumulator is clocked only in a cycle with ``broadcast_valid`` set. The
restart is now ``tap_first`` alone, which takes ``broadcast_valid`` off the 34
restart gates of each offset.

Differential combiner
~~~~~~~~~~~~~~~~~~~~~

The product stage formed ``bI (aI + aQ)``, ``aQ (bI - bQ)`` and
``aI (bI + bQ)``, with ``a`` the current segment word and ``b`` the previous
one from the segment RAM, so every multiplier had a pre-add in front of it in
the same cycle. The RAM word can take no logic in front of its capture
register (``previous_word``), but the current word is a plain copy of
``dump_sum`` (``read_current``). The stage now uses the three products
``k1 = aI (bI - bQ)``, ``k2 = bQ (aI + aQ)`` and ``k3 = bI (aQ - aI)``, with

* ``Re(a * conj(b)) = k1 + k2``;
* ``Im(a * conj(b)) = k1 + k3``.

The pre-adds ``aI + aQ`` and ``aQ - aI`` are registered from ``dump_sum``
beside ``read_current``, so only ``bI - bQ`` stays behind the RAM word. The
segment sums' bound of 19,548 keeps every product within 31 bits, and the
products are 31 bits wide. The rounded product ``Q(a, b)`` is the same
number, so nothing at a port changes.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A gate's clock arrives 0.5 to 1.2 ns before its registers' clock, so its
enable has that much less time. The latest is the peak search's: the metric
``|I| + |Q|`` of ``D``, a 17-bit compare with the best metric, and the gate's
enable. The metric formed each magnitude with an incrementer in front of the
adder. It now adds the ones' complements of the negative components and both
carries in one adder. The registered magnitudes are unchanged.

Pilot tracker
~~~~~~~~~~~~~

The phase error's CORDIC runs three iterations a stage, each a 20-bit add or
subtract whose direction is the sign of the last. Stages 2 and 3 (``turn_x``
and ``turn_y`` to ``early_x`` and ``early_y``, and on to ``middle_x`` and
``middle_y``) are the longest, about 5.45 ns of cells with their derate, and
hold the worst paths of release 2.0 (+0.039 ns at stage 3 and +0.130 ns at
stage 2, own timing with fill at the slow corner). An iteration moved to another
stage would overload it, since stages 1, 4 and 5 keep only 0.3 to 0.45 ns,
and a sixth stage would add a cycle to the pilot correction. An 18-bit
datapath, which the inputs' range allows, was bit-exact but no faster after
layout. The stages therefore stay as they are and meet the period with the
margins above. The error stage (``late_positive`` to ``error``),
which failed on release 1.2's layout, meets on the new placement without a
change.

SRAM reads and writes
~~~~~~~~~~~~~~~~~~~~~

Every SRAM output goes straight into a flip-flop at the macro's pins. The
kit's Liberty gives, at a clock and data slew of about 0.19 ns and 5 fF (at
the 0.5952 ns edge of its tables the enables' setup reaches 0.80 ns):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner (ns)
     - fast corner (ns)
   * - read data after the clock, single-port (``A_DOUT``)
     - 5.11 to 5.23
     - 1.90 to 1.93
   * - read data after the clock, two-port (``A_DOUT``, ``B_DOUT``)
     - 5.22 to 5.33
     -
   * - setup of address and write data
     - -0.82 to -0.59
     - -0.23 to -0.14
   * - setup of the enables (``MEN``, ``WEN``, ``REN``)
     - -0.08 to 0.45
     - 0.00 to 0.20
   * - hold of address and write data
     - 0.70 to 0.94
     - 0.25 to 0.34
   * - hold of the enables
     - 0.36 to 0.40
     - 0.17 to 0.19

A read therefore leaves about 0.8 ns at the slow corner for the capture
register's setup, the wire and the clock's offset between the macro and the
register. A macro clock taken earlier by some time gives the read that time,
takes it from the inputs' setup, which has several ns to spare since the
address and data setups are negative, and adds it to the inputs' hold slack,
so that fewer delay buffers are needed at the inputs. Release 1.2's history read failed
at 6.667 ns (-0.130 ns to ``u_history_port.phase_capture[56]``), with the
macro's clock and the register's arriving together (1.615 and 1.614 ns): the
output took 5.549 ns under the load of its wire into the channel, against
5.23 ns at 5 fF. The capture registers therefore stay at the pins, with the
shortest wire that placement gives. In release 2.0's layout the macro clock
pins arrive 0.023 ns before to 0.073 ns after the registers' mean at the
slow corner and the worst read has +0.210 ns, so no useful skew is added at
the macros.

NCO loop and other port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO loop's worst path starts at ``smp_in_tvalid`` and ends at a phase
register. The NCO already forms its three phase sums (hold, start and step)
ahead, so that the decode of ``smp_in`` only selects one of them, and the
port's budget of 3.2 ns leaves the select 3.467 ns of the 6.667 ns cycle, or
3.257 ns less the uncertainty. On release 1.2's layout the phase registers' clock arrived
early in the tree's spread, which took the rest. The port paths keep their
budgets in ns, so they take a larger share of the shorter cycle. On the new
placement and tree the loop meets without a change to the NCO.

Other paths
~~~~~~~~~~~

The complex multiplier (from the sine table and the sample registers), the
angle estimator's CORDIC and the predictor's steps failed on release 1.2's
layout by up to 0.296 ns and meet on the new placement with no RTL change.
The paths that the RTL does not change move by up to 0.35 ns from one layout
to the next. The classes of release 2.0's layout are in its record
(runs/release_2_0.rst): no endpoint fails, and the worst of each class lies
between +0.039 ns (pilot tracker) and +0.239 ns (NCO loop and ports).

Floorplan
---------

From release 3.0 the outline follows from 60% utilization (all instance area
of the synthesized netlist, macros included, over the core area) at a width of
1.5 times the height. The synthesized netlist holds 1,133,944 um2 of
instances, 565,255 um2 of them in the six macros, so the core is
1,133,944 / 0.60 = 1,889,907 um2, or 1,683.7 x 1,122.5 um. Snapped to rows
(3.78 um) and sites (0.48 um) it is 1,683.84 x 1,122.66 um (297 rows), at
59.99% and a width over height of 1.4999. With margins of one row and ten
sites the die is 1,693.44 x 1,130.22 um, 1,913,960 um2, against 2,192,376 um2
in release 2.0 (12.7% less). The floorplan script computes the outline from
the netlist in the same way and stops if it misses 60% by more than half a
point or 1.5 by more than 0.01. Releases 1.0 to 2.0 were sized at the
requirements' starting utilization of 52%; 60% is release 3.0's own target,
to give the chip area back.

Coordinates below are on the die, in um. The core runs from (4.8, 3.78) to
(1,688.64, 1,126.44).

Release 2.0's arrangement does not fit. Its north rows hold two 784.48 um
macros side by side, 60 um apart, and with the 10 um halo and the narrowest
corridor of 80 um they need a core of 2 x 784.48 + 60 + 10 + 80 = 1,719 um,
35 um more than the new core. Splitting each north row round a corridor in
the middle needs 2 x 784.48 + 2 x 10 + 94.08 = 1,683.0 um for a corridor
just wide enough for the 196 soft-bit pins at one track, which leaves 0.8 um
to spare. Two single-port macros therefore never stand side by side, while a
single-port and a two-port macro can (784.48 + 702.83 + 40 = 1,527 um). The
four single-port macros stand in one stack of four levels, two pairs that
each face a channel.

Macro arrangements
~~~~~~~~~~~~~~~~~~

Every arrangement keeps release 2.0's south row: ``u_segment_ram`` and
``u_difference_ram``, MX so the pins face north, flush with the south and
west core edges, 40 um apart, x 4.8 to 1,450.46. The stack runs from the
north edge down as follows, 695.12 um high.

.. list-table::
   :header-rows: 1

   * - level, north to south
     - macro
     - orientation, pins
     - below it
   * - 1, flush with the north edge
     - ``u_history_phase_ram``
     - R0, pins south
     - history channel, 80 um
   * - 2
     - ``u_history_timing_ram``
     - MX, pins north
     - 20 um between the backs, no rows
   * - 3
     - ``u_state_ram``
     - R0, pins south
     - predictor channel, 120 um
   * - 4
     - ``u_gain_ram``
     - MX, pins north
     - 20 um halo, then the band

The history channel holds the history macros' interface registers under a
density limit of 40%, as release 2.0's channel did. The predictor channel
holds the predictor's RAM interface registers and as much of the predictor
as fits. Every halo is 20 um and a hard placement blockage, so the channels
keep 40 and 80 um of rows.

We compared three places for the stack. A and B were written before any
layout run, with the predictor channel at 100 um. C came from the global
routes and clock trees of B (runs/floorplan_3_0.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - A, at the north-east, beside the corridor
     - B, at the north-west, flush with the west edge
     - C, centred between the west edge and the corridor (chosen)
   * - stack x
     - 666.0 to 1,450.5
     - 4.8 to 789.3
     - 340.3 to 1,124.8
   * - channel mouths
     - west only; the east ends meet the corridor's halo
     - east only
     - both ends
   * - corridor beside macros
     - 695 um of stack and 137 um of the south row
     - 137 um of the south row
     - 137 um of the south row
   * - width floor
     - 1,445.66 + 10 + 94.08 = 1,549.7 um
     - the same
     - the same
   * - height floor
     - 136.97 + 2 x 20 + 77 x 1.68 (west pins) + 695.12 = 1,001.5 um
     - the same
     - the same
   * - logic area clear of halos, channels and corridor
     - 951,900 um2
     - 951,900 um2
     - 937,500 um2, with a halo on both sides of the stack
   * - history read bus, bit 0's pin to the record output's registers
     - 1,020 um
     - 1,680 um
     - 1,340 um
   * - predictor channel's nearer mouth to the NCO and to the register bank
     - 720 and 860 um
     - 880 and 1,020 um
     - 380 and 530 um
   * - soft-bit bus, sb_in to stage 1, between the stages, stage 2 to sb_out
     - 330, 700 and 95 um
     - the same
     - 310, 720 and 100 um
   * - outcome
     - not run
     - runs 28 and 29: global route 359 edges over at the predictor channel's
       mouth, then 6; clock skew 0.66 ns
     - runs 30 to 33: no edge over, skew 0.124 ns own with fill

Wire lengths are Manhattan, between the units' centres or the named pins,
with the NCO and the register bank at the west pins as the paper plans put
them.
Paper plan B was chosen first because its corridor passes no macro but the
difference RAM, and A's would have 695 um of stack and both channels' east
ends beside it, the history channel's end opening into stage 2's region.
B's channels open at one end only, and that decided against it:

* Every net between a channel and the logic below the stack runs round the
  stack's one open end. With the predictor pair facing each other (run 28),
  359 gcell edges ended over the reserved capacity, at the predictor
  channel's mouth. With the state RAM facing the band instead (run 29), 6
  edges stayed over, at the stack's south-east corner.
* The tree builder clusters clock sinks by distance and cannot see the
  macros. Sinks in a channel and below its macro shared branches that ran
  round the stack's end, and run 29's skew was 0.66 ns.

C keeps B's corridor and opens both ends of both channels, and the tree is
cut into regions that the stack separates (Clock tree). Its predictor
channel grew to 120 um, which ended the last overflow inside it at the east
mouth (run 30).

Densities
~~~~~~~~~

The logic areas of arrangement C, and the density of run 33's final layout
in them (``final.def``, cells without fill, counted by centre):

.. list-table::
   :header-rows: 1

   * - area
     - extent
     - um2
     - density
   * - band over the south row, under the stack
     - x 4.8 to 1,460.6, y 160.8 to 411.3
     - 364,790
     - 68.6%
   * - west of the stack
     - x 4.8 to 320.3, y 411.3 to 1,126.4
     - 225,630
     - 67.2%
   * - east of the stack
     - x 1,144.8 to 1,460.6, y 411.3 to 1,126.4
     - 225,860
     - 68.4%
   * - east strip, east of the corridor
     - x 1,580.6 to 1,688.6, full height
     - 121,250
     - 69.4%
   * - predictor channel rows
     - 80 um of its 120
     - 62,760
     - 74.8%
   * - history channel rows, at most 40%
     - 40 um of its 80
     - 31,380
     - 36.0%
   * - corridor
     - x 1,460.6 to 1,580.6, full height
     - 134,720
     - 22.9%

Over the core clear of macros, halos and the corridor, the cells stand at
67.7%, against 53.1% in release 2.0 (65.8% in run 33's placed DEF, before
the tree and the repairs). Global placement is routability-driven, which
swells the cells where its routes crowd, at a target density of 0.70. The
placer finds 0.7126 the least density that its free area allows,
so it spreads the cells as far as it can and stops with an overflow of
0.0996, under the 0.10 at which it ends. Targets of 0.72 and 0.73 left 1 and
5 gcell edges over at global route. Release 3.1's netlist raises the least
density to 0.7134, and the target stays 0.70, since 0.72 again left 2 edges
over (runs/power_gating_3_1.rst).

Logic band
~~~~~~~~~~

Run 33 placed the units as follows, west to east.

* The correlator array stands in the west area and the band's west end, over
  the segment RAM whose write port its dump multiplexer drives.
* The sample input, the derotator and the configuration parser spread over
  the band, with the differential combiner at the pins of both south-row
  RAMs.
* The predictor fills its channel and its east mouth. The history port
  stands in its channel and at its east mouth, with the write data and
  address registers at that mouth in the order of their RAM pins.
* The register bank, the peak search and the angle estimator stand east of
  the stack, and the pilot tracker beside the corridor at the band's latitude.
* The record output fills the east strip north of the east pins, at y 586 to
  1,092 um, where the rec_tdata pins end at y 457 um.

The placer chose these places by timing. The pilot tracker stands far from
the NCO that its correction updates, and the NCO loop still has +0.293 ns
at the slow corner.

History bus
~~~~~~~~~~~

The history channel takes about 206 nets (a 64-bit write data bus for each
RAM, the address and controls, and the 64-bit read bus) out of both mouths.
Each is 80 um high: 190 horizontal tracks on each of Metal3 and Metal5 at
0.42 um, 95 and 161 after the global route's adjustments (0.5 and 0.15), so
even one mouth alone takes the bus at 80% (55% with release 4.0's one shared
write bus). The 136 write data and address registers stand at the east mouth, x 1,144.8 to 1,294.8, 150 um high about the channel's middle,
and hold their places through global placement. The floorplan check holds
them there.

Soft-bit corridor
~~~~~~~~~~~~~~~~~

The corridor is the macro-free strip from the difference RAM's 10 um halo,
x 1,460.64 to 1,580.64, 120 um wide over the full height. It passes the
difference RAM's east end and has logic on both sides above it. The 196
sb_in and sb_out pins sit in it at the same x, 0.48 um apart (196 x 0.96 =
188 um exceeds the corridor), centred: x 1,474.1 to 1,567.7. Each bit
crosses every latitude on exactly one wire (the D wire below its register,
the Q wire above it), so 196 vertical wires cross every latitude. They run
in the 104 um east of a 16 um lane along the corridor's west edge, which
the stages leave to the logic beside it: 14.4 gcell columns of 17 tracks
after the adjustments (0.65 on Metal2, 0.15 on Metal4), 245 tracks, less
about 8 for the supply stacks, so the bus takes about 83% of them. Stage 1
stands in the 190 um below the stack's halo latitude (y 218.2 to 408.2),
stage 2 in the 190 um below the north edge, both in bit order and under 40%
density. The wires run about 310 um from sb_in to stage 1, 720 um between
the stages and 100 um from stage 2 to sb_out.

Wire delay
~~~~~~~~~~

The platform's signal wire has 2.07 ohm and 0.173 fF an um, so a 400 um
section driven by an ``sg13g2_buf_4`` takes about 0.2 ns at the slow corner,
about 0.55 ns a millimetre with repeaters. The longest register-to-register
wire above, the history read bus from bit 0's pin at 1,340 um, takes about
0.75 ns of the 6.667 ns cycle. The sb_in path has 6.667 - 3.9 - 0.21 =
2.56 ns for the port buffer, the wire and setup; its worst wire, sb_in[0] to
stage 1, is 407 um. The sb_out path has 6.667 - 3.6 - 0.21 = 2.86 ns for the
clock-to-output, the wire and the port buffer; its worst wire, stage 2 to
sb_out[97], is 190 um. The longest output wires of run 33 run from the record
output's registers to rec_tdata[127] (1,017 um) and from the derotator to
smp_out_tdata[14] (1,067 um), about 0.6 ns of the 2.86 ns. Every budget
counts from the mean clock arrival, and every port path of run 33 keeps over
0.5 ns.

Pins
~~~~

Every signal pin keeps release 2.0's edge, layer and order, and the pins
are spread on the new edges by these rules:

* West (Metal3): configuration, clock, reset, samples in and scan ports, in
  release 2.0's order north to south at 1.68 um (four Metal3 tracks),
  centred on the band between the south row's halo and the stack's halo.
* East (Metal3): samples out and records, in the same order, at 3.36 um
  (eight tracks) on the same centre. The east edge has no macro, and at 1.68
  um the port buffers, which stand at their pins' latitude, stacked two or
  three to a row and the wires to them ran along the edge's last gcells.
* South and north (Metal4): sb_in and sb_out, bit 0 westmost, at the same x,
  centred in the corridor.

The floorplan check compares every pin's edge, layer and rank along its edge
with release 2.0's.

Power grid
~~~~~~~~~~

The grid keeps release 2.0's structure on the new outline: Metal1 rails,
Metal5 straps of 1 um every 98.28 um (26 rows), TopMetal1 straps of 4 um every
100 um as the block's supply pins, and a macro grid of 2.2 um Metal5 straps
over each SRAM with at least two straps across each supply band. The
TopMetal1 straps stand at x = 29.8 + 100 n (VSS) and 79.8 + 100 n (VDD), 17
of each. The chip's TopMetal2 pairs run east-west every 100 um, 10 um lines
6 um apart (the kit's TM2.bR asks for 5 um), centred at y = 50 + 100 n, so 11
pairs cross the block, with VDD at y = 42 + 100 n and VSS at 58 + 100 n.
Every TopMetal1 strap is fed at each of the 11 crossings, 187 feeds a net
(``make power-sources``). Scaled from release 2.0's 0.43% by the cell
density (1.27) the drop would be about 0.55%; the sign-off command gives
run 33 0.245% (2.9 mV on VDD) with the feeds at the crossings. The chip's own
drop to the crossings adds to the block's, so the chip keeps its part within
the remaining 2.75%. Each rail's stacked via to a TopMetal1 strap keeps two
columns of cuts, and the grid stage fails if any via stack cannot be placed.

Other rules
~~~~~~~~~~~

* Halos of 20 um round every macro, 10 um on the corridor side of the
  difference RAM, each also a hard placement blockage. The 40 um gap of the
  south row and the 20 um between the stack's backs hold no rows.
* Signals on Metal1 to Metal5. Pins on Metal3 (west, east) and Metal4 (south,
  north).
* Every port has a buffer, put in before global placement so that the placer
  spreads them with the logic. The scan ports get theirs at their pins once
  the chains are stitched. The sb_in and sb_out buffers join their stage's
  region, and the west and east buffers move to their pin's latitude.
* Every input, the clock included, has an antenna diode (``sg13g2_antennanp``)
  beside the cell it drives, put in before global routing.
* Global placement keeps cells from under the TopMetal1 straps outside the
  corridor, where each rail takes a stacked via. The blockages go before
  legalization, which puts some cells back under them (4,321 in run 33's
  placement).
* Spare cells stand in 18 regions of a 6 x 4 grid, 15 cells each, in every
  region that is at least 30% clear of keep-outs (the south-east one is 31%,
  and the six over the stack's upper three levels are 7 to 22%).
* Each clock gate stands at the centroid of the registers it clocks, or,
  where that lies inside a macro with its halo or inside the corridor, at the
  nearest point outside, on the nearest free site.

Metal fill
~~~~~~~~~~

The kit asks for 35 to 60% of every metal layer over the block. The fill
stage's shapes (5 x 2, 2 x 1 and 1 x 1 um on a grid, 0.42 um from wires and
from each other, none beside or over a clock wire) brought release 2.0 to
35.1% on Metal2, but on the denser core of release 3.0 they reach only 32.2%
on Metal2 and 33.7% on Metal3, since the wires leave narrower and more uneven
gaps. On those two layers a gap fill takes their place: what stays free of
metal, macros and the clock keep-outs by 0.42 um is filled as it lies, cut
into squares of 4.58 um by slots of 0.42 um (the kit's fill is at most 5 um
wide), as rectangles at least 1 um each way (the kit's least fill width). A
piece whose rectangles form a step under 1 um wide or a notch under 0.42 um
is left out, or keeps only its largest rectangle if that keeps the space.
Run 33 then has 35.8% on Metal2 and 39.0% on Metal3, and our setup with fill
falls from +0.169 to +0.156 ns.

Release 2.0 and the earlier releases used two north rows of two single-port
macros each, with the history bus leaving through the inner row's gap, on a
core of 1,802.88 x 1,202.04 um (runs/release_2_0.rst).

Short dwells and stale starts
-----------------------------

The short-dwell and stale-start rules of Dwell boundaries are three terms in
the predictor:

* ``estimate_taken = estimate_valid & ~divide_active & ~pipeline_busy`` takes
  the place of ``estimate_valid`` at the first pipeline stage's valid bit, at
  the enable of the pipeline entry's clock gate (``u_pipeline_gate``) and at
  the load of ``pipeline_cancel``. The clock gate of the whole predictor and
  the transfer of the dwell words keep ``estimate_valid``, which only keeps
  them open a cycle longer.
* At a tracked start while the divide runs, which is a restart of the same
  entry, ``divide_active & current_cancel`` is ORed into the value that
  ``current_cancel`` takes, so a cancel of the short dwell carries over.
* At a tracked start while a read is in flight (a stale start),
  ``read_in_flight = preset_pending | read_stage1 | read_stage2 | read_stage3``
  is ORed into the value that ``current_cancel`` takes. ``read_stage3`` is
  ``read_stage2`` one cycle later, the cycle in which the read's words pass
  from the preset to the shadow registers. It is clocked by the free clock,
  because the predictor's gate may close once ``read_stage2`` falls.

Release 1.2 made these terms in metal only, on release 1.1's layout, from
eleven of its spare cells, and ``read_stage3`` was a spare flip-flop on no
scan chain (runs/release_1_2.rst). From release 2.0 the terms are part of the
synthesized netlist, and ``read_stage3`` is an ordinary register on a scan
chain.

Contrail-BHT-512
----------------

Contrail-BHT-512 is a derivative for beam-hopping plans of up to 512 entries,
with a history of the last 512 dwells, one whole cycle of the longest plan.
It is the same RTL with the parameter ``PLAN_DEPTH`` set to 512 by its own
top, ``contrail_bht_512``, which holds ``contrail_bht`` with that parameter
and nothing else. ``PLAN_DEPTH`` is 256 by default, which gives
``contrail_bht``. The derivative keeps ``contrail_bht``'s ports and widths, the
32-bit configuration words and 128-bit records, K = 32, the 6.667 ns clock,
the modes, the record latency of K + 29 cycles, the pilot correction of 17
cycles and the pass-through of exactly two. It is hardened as a block of its
own, with its own outline, layout, views and sign-off configuration
(``signoff/contrail_bht_512.toml``).

Everything in this specification holds for the derivative with 256 read as
512 where it counts plan entries, history entries or their addresses, except
where this section states otherwise.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - read at the slow corner
   * - ``u_state_ram``, ``u_gain_ram``, ``u_history_phase_ram``, ``u_history_timing_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.42 ns clock to ``A_DOUT``
   * - ``u_segment_ram``, ``u_difference_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist, as in release 3.1
     - 702.83 x 136.97
     - 5.33 ns

The four single-port macros sit behind the wrapper ``sram_1p_x64``, whose
``DEPTH`` parameter picks the 256x64 or the 512x64 macro. Their word maps do
not change. The macros take 792,943 um2 against release 3.1's 565,255 um2.

Two-cycle reads
~~~~~~~~~~~~~~~

A 512x64 read takes 6.42 ns from the clock to ``A_DOUT`` at the slow corner
(the kit's Liberty, at its smallest clock slew and load), against 6.667 ns
less 0.21 ns of uncertainty and the capturing flip-flop's setup. It cannot be
captured at the next edge. In the derivative a read of any of the four
macros at edge ``E`` is therefore captured at edge ``E + 2``:

* Nothing accesses that macro at edge ``E + 1``. The read data stay on
  ``A_DOUT`` until the next access, so they are stable at ``E + 2``.
* The macro's capture register (``u_predictor.state_capture``,
  ``u_predictor.gain_capture``, ``u_history_port.phase_capture``,
  ``u_history_port.timing_capture``, 64 bits each) loads only at ``E + 2``
  of a read, behind a clock gate of its own.
* An access at ``E + 2`` is allowed. It changes ``A_DOUT`` only after the
  edge, which the hold check of the same path covers.

The constraints give the paths from the four macros to the 256 capture
registers two cycles for setup and one for hold, in every mode. The bound
checkers assert, for each macro, that its capture register loads only at the
second edge after a read and that no access lands at the edge between, and a
planted access at that edge is caught (Verification, in the verification
document). In ``contrail_bht`` the predictor's captures and both history
capture registers load at the next edge after the read, and the constraints
have no exception.

Predictor reads. The preset read is issued in the sixth cycle after a tracked
start, as in release 3.1. In the derivative every access of the state and
gain RAMs waits in the cycle after a read, so the macro is idle at ``E + 1``:
the write-back, the host's state and gain writes, and the read that a write
setting ``track_enable`` issues. ``cfg_tready`` is low while a host write
waits, as for any other wait. A read that waited still replaces the read
before it, whose words it overwrites in the preset registers one cycle
later. The words land in the preset registers one cycle later than in
release 3.1, and the read is in flight from the sixth through the tenth cycle
after the start. The windows of Dwell boundaries therefore grow by one cycle:

.. list-table::
   :header-rows: 1

   * - window
     - ``contrail_bht``
     - ``contrail_bht_512``
   * - preset words ready for a dwell that starts this many cycles after the latest tracked start, or later
     - 10
     - 11
   * - stale start, cycles after the latest tracked start
     - 6 to 9
     - 6 to 10
   * - stale start, cycles after a write that sets ``track_enable`` takes effect
     - 1 to 4
     - 1 to 5, or 2 to 6 where its read waited
   * - a host write or write-back that lands on the next entry during a read replaces the read's word, when it lands at
     - ``E + 1`` or ``E + 2``
     - ``E + 2`` or ``E + 3`` (nothing lands at ``E + 1``)

Both blocks track every dwell start once ``track_enable`` is set, so a start
while the read of that write is in flight is a stale start, and the stale
window after the write is as long as the table gives. This holds for the
first write that sets ``track_enable`` after a reset too, whose stale starts
take the preset registers' reset words and are cancelled. Releases 3.1 and
4.0 of ``contrail_bht`` leave a start during that read untracked (Errata of
releases 3.1 and 4.0, in the integration notes).

The 16 cycles whose order is free before a host write's entry starts, and the
one free cycle after a write that sets ``track_enable``, do not change. A
host write waits at most 3 cycles for the RAM (2 in ``contrail_bht``), so a register write takes effect at most 6 cycles after its
handshake, and the read that it issues is in flight until the eleventh
cycle after the handshake at the latest.

History reads. A readback read at edge ``E`` is captured into both capture
registers at ``E + 2``. A dwell record reaches the history port one cycle
after its estimate, and its words reach the RAMs one cycle later. So the
derivative issues no readback read in a cycle with an estimate, and no
history write lands at ``E + 1``. The writes keep ``contrail_bht``'s timing. The
history write still goes before any later readback read, and a readback
read still returns the new word of an address written before it. Each
readback record takes one cycle more than in release 3.1 (7 cycles on an
idle output instead of 6).

Dwell records in consecutive cycles come from dwell starts on consecutive
valid samples while a search is pending. Each record writes both of its words
in one cycle, so the history takes one record a cycle in both blocks.

Interface of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plan entries, history addresses and sequence numbers are 9 bits wide. The
ninth bits go where the formats have room for them:

.. list-table::
   :header-rows: 1

   * - field
     - ``contrail_bht``
     - ``contrail_bht_512``
     - what gives way, and why
   * - ``WRITE_STATE`` and ``WRITE_GAIN`` first entry
     - header bits 7:0
     - header bits 8:0
     - nothing: bits 15:8 were ignored. Entries wrap from 511 to 0.
   * - ``READ_HISTORY`` start and count - 1
     - header bits 7:0 and 15:8
     - bit 8 of the start in header bit 16, bit 8 of count - 1 in header bit 17
     - the length field of a ``READ_HISTORY``, which must be 0, is 6 bits (23:18). The address field is full, and the command has no data words, so the two low length bits carry no information. The packet stays one word and its timing stays release 3.1's.
   * - ``PLAN_LENGTH``
     - bits 8:0, 1 to 256 (0 and values above 256 read as 256)
     - bits 9:0, 1 to 512 (0 and values above 512 read as 512)
     - nothing: register bits above 8 were ignored
   * - dwell record plan entry
     - bits 7:0
     - bits 7:0, bit 8 in record bit 93
     - the two top bits of the frequency residual ``f`` (record bits 94:93)
   * - dwell record sequence number
     - bits 15:8, wraps at 256
     - bits 15:8, bit 8 in record bit 94, wraps at 512
     - as above
   * - readback record address (the sequence number) and plan entry
     - bits 79:72 and 71:64
     - bits 79:72 with bit 8 in readback bit 31, and 71:64 with bit 8 in readback bit 30
     - follows from the dwell record, since the history stores record bits 126:63 and 62:0

The frequency residual ``f = round(z_D * 19418, 20)`` has a magnitude below
``2^31 * 19418 / 2^20``, under ``2^26``, so bits 31:26 of its 32-bit field
are copies of its sign. The derivative keeps ``f`` in record bits 92:63
(sign-extended from bit 92) and the host sign-extends from there. The
history, which stores record bits 126:63 and 62:0 unchanged, then holds the
ninth bits without a change of its words. For an aborted dwell the record's
bits 16, 18, 28 to 92 and 95 to 126 are 0, and bits 94:93 still carry the
ninth bits. The history address of a dwell record is its 9-bit sequence
number. A ``READ_HISTORY`` whose length bits 23:18 are not all 0 is
malformed. In ``contrail_bht`` every field stays release 3.1's.

The fill count of the history counts to 512. A readback of addresses ``a``
to ``a + n - 1`` runs modulo 512, and ``n`` is 1 to 512.

Size
~~~~

The deeper plan adds a ninth bit to the entry index, the entry registers of
the predictor and the host write address, the history address and scan
counters and the sequence number, and a tenth bit to ``PLAN_LENGTH``, the
divide's dividend (the entry plus one reaches 512) and the fill count, which
must reach 512. The divide's first step can now subtract (entry 511 with a
length of 1 or 512). The two-cycle reads add a stage to each read pipeline
and the capture gates. We estimate about 250 logic cells over release 3.1's
35,116. The derivative's planned size is therefore 36,000 logic cells, not
the 35,200 that release 3.1 holds to (about 32,000 within 10%): the
outline of the specification's limits keeps 2% of the cell area in hand for
it, and nothing is padded or cut (``runs/release_4_0.rst`` gives the count).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from 60% utilization by release 3.1's measure at a width
of 1.5 times the height. With about 580,000 um2 of standard cells and
792,943 um2 of macros the core is about 1,853 x 1,235 um, and the die with
release 3.1's margins about 1,862 x 1,243 um, under the specification's
2,320,000 um2. Above about 582,000 um2 of cells the core takes a 328th row
and the die passes the limit, so the outline has about 0.3% of cell area in
hand. The stack of release 3.1 does not fit this height: four
levels of 191.34 um with their channels are 985 um, and the south row, its
halo and the west pins need 306 um more. At this width two single-port
macros stand side by side beside the soft-bit corridor at its narrowest
(20.16 + 2 x 784.48 + 80.16 + 10 + 94.08 = 1,773 um of 1,853 um, with the
west channel and gap below and the corridor just wide enough for the 196
soft-bit pins at one track), so the derivative takes
release 2.0's arrangement: the south row of release 3.1, a north outer row
of the history macros flush with the north edge with their pins south into
the history channel, and a north inner row of the state and gain RAMs with
their pins south to the predictor, the history bus leaving the channel
through the inner row's gap. The floorplan script checks every figure and
stops where one is missed.

The phase RAM stands west of the timing RAM and the state RAM west of the
gain RAM, all R0, as in release 2.0. Both rows start 20.16 um (42 sites)
east of the west core edge and have 80.16 um gaps (167 sites) that hold no
rows and a soft blockage. No upright layer crosses a macro, so every net
between the history channel and the band takes the inner gap, the west
channel or the corridor. About 140 nets crossed in release 4.0 (the write
bus, the address, the read bus and the controls), and a gap of 80 um gives
them 11 gcell columns of up to 17 tracks after the layer adjustments, where
60 um gave 8. With release 4.1's second write data bus about 204 nets cross,
more than those 187 tracks, and run 47's global route still ends with no
edge over the adjusted capacity. The west channel opens the channel's west end for the nets of the
macros' west ends. The data flow sets the rest:

* The predictor reads the state and gain RAMs and fills the band under the
  inner row, which faces it.
* The history channel holds the history macros' interface registers under a
  density limit of 40%. Their 137 write data and address registers stand below
  the inner row's gap, 600 um wide and 75 um deep, in the order of their RAM
  pins, so that the history bus reaches the channel through the gap.
* The NCO and the register bank stay at the west pins, which are centred on
  the band between the south row's halo and the inner row's halo.
* The corridor runs east of the rows' 10 um halo, 120 um wide, with stage 1
  below the inner row's halo latitude and stage 2 above it. The east strip
  beyond it is 48.96 um wide.
* The tree has four regions, and the channel is apart from both bands. The
  channel holds few registers on the free clock, so its SRAM clock pins take
  their feed from a leaf in the channel or the band's upper half through the
  inner gap, each with its own buffer in front of it in the channel.

Run 38 gave a core of 1,848.48 x 1,232.28 um at 59.99% and a die of 1,858.08
x 1,239.84 um (2,303,722 um2). Its rows stood flush with the west edge with
60 um gaps, and its global route left 109 gcell edges a track over the
reserved capacity after the first repair, about the inner gap and along the
west edge beside the state RAM (run record Floorplan of contrail_bht_512).
Run 39, with the west channel and the wider gaps on the same outline, left
no edge over at any route (run record Layout of contrail_bht_512).

Clock tree and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree follows release 3.1's rules (Clock tree): regions that the macro
rows separate get trees of their own, each SRAM clock pin takes a buffer in
the region it faces with at most 300 um of routed clock wire, the clock gates
keep their placed sites, and the balance has at most release 3.1's six
rounds. The regions follow the derivative's rows: the history channel, the
band under the inner row, the band over the south row and the corridor.

The workload is release 3.1's, and it reads each RAM once a dwell, so the
deeper macros add little access power. The die is 21% larger, which adds
clock and signal wire. We expect about 0.5 mW more than release 3.1's
23.05 mW by sign-off, under the target of 25.1 mW; ``runs/release_4_0.rst``
gives the figures by group and unit.

RTL freeze
----------

The RTL was frozen at commit dc5d19f, the last commit that changed rtl/, after
the first routed layout passed the whole sign-off. From then on an RTL change
needs a reason from a report, a review or a failing test. Release 1.1 changed
the RTL for a reason from a report: release 1.0's synthesis held 2,360
registers behind hold multiplexers and 39,931 logic cells against the plan's
32,000 (runs/clock_gating.rst). Its RTL is that of commit 49b7295. Release 1.2
changed the predictor for a reason from a failing test: the bench's
``short_dwells`` run fails on release 1.1's RTL, where entry 1's update is
written to entry 2 (Short dwells and stale starts). It then changed the predictor
again for a reason from a review and a failing test: review row S2, and the
bench's ``stale_dwells`` run, which fails on the first RTL of release 1.2
(commit a606a2e), where a stale start's update made from entry 0's words is
written to entry 1. Release 2.0 changed the correlator array, the differential
combiner and the peak search for a reason from a report: the path classes of
release 1.2's layout at 6.667 ns (runs/release_2_0.rst). Its changes keep the
cycle behaviour at every port, and the locked bench and model pass unchanged.
Release 4.1 changed the sample input, the pilot tracker, the NCO, the
predictor, the record output and the history port in both blocks for reasons
from failing tests: five cases in which the RTL broke a rule of this
specification or of the interface document (Release 4.1), each of which a
step of the bench shows on release 4.0's RTL.

Release 1.0
-----------

Release 1.0 is the tree of commit 34ff4a1, with the RTL of commit dc5d19f. It
was signed off from a fresh clone with an empty build folder (``make
signoff`` and the sign-off command's release run, both SIGNOFF PASS with
nothing open), and its views were built there (runs/release_1_0.rst).

Release 1.1
-----------

Release 1.1 is the tree of commit 7c2382f, with the RTL of commit 49b7295. It
was signed off from a fresh clone with an empty build folder (``make
signoff`` and the sign-off command's release run, both SIGNOFF PASS with
nothing open), and its views were built there (runs/release_1_1.rst). Release
1.0 is rebuilt by checking out commit 34ff4a1.

Release 1.2
-----------

Release 1.2 is the tree of commit db0061f. It adds the short-dwell and
stale-start rules of Dwell boundaries as a change of release 1.1's final
layout in metal only (Short dwells and stale starts), and was signed off from a fresh
clone (``make signoff`` and the sign-off command's release run, both SIGNOFF
PASS with nothing open, the frozen check included; runs/release_1_2.rst).
An earlier tree of release 1.2, commit a606a2e, had the short-dwell rules
alone and left review row S2 open; it was signed off in the same way and is
replaced. Release 1.2 is rebuilt by checking out commit db0061f and running
``make signoff`` there: its ``make`` rebuilds release 1.1's database from
commit 7c2382f, which the checkout's history must hold, and applies the
change as a scripted stage (``eco/`` of that tree).

Release 2.0
-----------

Release 2.0 is the tree of commit 80bbaff, the 150 MHz speed grade of
release 1.2, on new base layers:
the same function, ports, modes and cycle behaviour at every port, closed at
6.667 ns inside release 1.2's outline and pins (Timing at 150 MHz,
runs/release_2_0.rst). It was signed off from a fresh clone with an empty
build folder (``make signoff`` and the sign-off command's release run, both
SIGNOFF PASS with nothing open), and its views were built there. Release 1.1
is rebuilt by checking out commit 7c2382f, and release 1.0 by checking out
commit 34ff4a1.

Release 3.0
-----------

Release 3.0 is the tree of commit adc7723: release 2.0's RTL, function,
ports, modes, clock and cycle behaviour at every port, on a core at 60%
utilization in an outline of 1,693.44 x 1,130.22 um, 12.7% less die area
(Floorplan, runs/release_3_0.rst). It was signed off from a fresh clone with
an empty build folder (``make signoff`` and the sign-off command's release
run, both SIGNOFF PASS with nothing open), and its views were built there.
Release 2.0 is rebuilt by checking out commit 80bbaff.

Release 3.1
-----------

Release 3.1 is the tree of commit 0ca3839: release 3.0's function, ports,
modes, clock, outline, pins, macro arrangement and power grid, with the
register groups of Workload power gated and every SRAM clock pin fed from a
buffer in its own region (Clock tree). Run 37 draws 23.05 mW on the workload
by sign-off, against release 3.0's 27.74 mW and the target of 25.1 mW, with
a clock skew of 0.109 ns (runs/release_3_1.rst). It was signed off from a
fresh clone with an empty build folder (``make signoff`` and the sign-off
command's release run, both SIGNOFF PASS with nothing open), and its views
were built there. Release 3.0 is rebuilt by checking out commit adc7723.

Release 4.0
-----------

Release 4.0 is the tree of commit 617ac78. It holds two blocks of one RTL.
``contrail_bht`` is release 3.1's block: its synthesized netlist keeps
release 3.1's cells and connections, its layout rebuilds to release 3.1's
(every GDS layer's XOR empty), and release 3.1's bench and model pass on it
unchanged. ``contrail_bht_512`` is the derivative of Contrail-BHT-512, run
43, which draws 21.23 mW on the workload by sign-off at a clock skew of
0.112 ns in a die of 2,303,722 um2 (runs/release_4_0.rst). The new bench run
``read_collisions`` fails on ``contrail_bht``, an erratum of release 3.1
whose RTL does not change in this release, so ``contrail_bht`` stands open
on that run and the checks that it takes down, and ``contrail_bht_512``
carries the fix. Release 4.0 was signed off from a fresh clone with an
empty build folder: ``make signoff`` gave SIGNOFF PASS for
``contrail_bht_512`` and SIGNOFF OPEN on those rows alone for
``contrail_bht``, every own check passed for both, the sign-off command's
release run passed on ``contrail_bht_512``, and both sets of views were
built there. An earlier candidate, commit 0d5472d (run 39), left the
derivative's first start after a first tracking enable untracked and is
superseded. Release 3.1 is rebuilt by checking out commit 0ca3839.

Release 4.1
-----------

Release 4.1 holds both blocks of release 4.0 with five faults of the RTL
mended in both, each a case in which the RTL broke a rule of this
specification or of the interface document:

* A pilot correction survived an even number of dwell starts in the 11
  cycles after its field, since the dwell tag was one bit that every start
  toggled. The tag is now a count of starts (Pilot tracker).
* A host write or write-back granted in the cycle of a tracked start reached
  the preset registers, so a restart or stale start during the divide took
  the new words. The preset registers now take no write in that cycle
  (Dwell boundaries).
* A dwell record formed in the cycle after another took the lost flag and
  count from before the other met the FIFO (Records and history).
* Dwell records formed in consecutive cycles left every record of the chain
  but the last with an old timing word in the history. Each history RAM now
  has its own write data register, and a record writes both words in one
  cycle (Memories).
* ``contrail_bht`` left a start during a tracking enable's read untracked,
  where the derivative already tracked it as a stale start (Two-cycle reads).

The mode ``shift`` also times ``scan_en`` as an input (Clocks, reset and
test). The function is otherwise release 4.0's, and so are the ports, the
modes, the clock and the latencies. Both blocks are laid out again from the
new RTL (runs/layout_4_1.rst): ``contrail_bht`` in release 3.0's outline
(run 48) and the derivative in release 4.0's (run 47). Release 4.1 is the
tree of commit 451086f. From a fresh clone of it with an empty build folder,
``make signoff`` gave SIGNOFF PASS for both blocks, and both sets of views
were built there (runs/release_4_1.rst). Release 4.0 is rebuilt by checking
out commit 617ac78.

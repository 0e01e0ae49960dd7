Contrail-BHT interface
======================

This document gives what is seen at the ports of ``contrail_bht``: signals,
configuration packets, registers, records, and the outcome wherever two
requests meet on one address or resource. Function and numeric formats are in
the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - the only clock, 150 MHz (release 2.0; 140 MHz in releases 1.0 to 1.2)
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, at least 4 cycles
   * - ``smp_in_tdata``
     - in
     - 20
     - input sample, I in 9:0, Q in 19:10
   * - ``smp_in_tvalid``
     - in
     - 1
     - sample valid; there is no ready
   * - ``smp_in_tuser``
     - in
     - 1
     - dwell start, on the dwell's first sample
   * - ``cfg_tdata``
     - in
     - 32
     - configuration word
   * - ``cfg_tvalid``
     - in
     - 1
     - configuration word valid
   * - ``cfg_tlast``
     - in
     - 1
     - last word of a packet
   * - ``cfg_tready``
     - out
     - 1
     - configuration word accepted when high with ``cfg_tvalid``
   * - ``smp_out_tdata``
     - out
     - 24
     - derotated sample, I in 11:0, Q in 23:12
   * - ``smp_out_tvalid``
     - out
     - 1
     - derotated sample valid; there is no ready
   * - ``smp_out_tuser``
     - out
     - 1
     - dwell start, as on the input sample
   * - ``rec_tdata``
     - out
     - 128
     - record
   * - ``rec_tvalid``
     - out
     - 1
     - record valid
   * - ``rec_tready``
     - in
     - 1
     - record accepted when high with ``rec_tvalid``
   * - ``sb_in``
     - in
     - 196
     - soft-bit bus from the demapper, decoder bit order, bit 0 westmost
   * - ``sb_out``
     - out
     - 196
     - soft-bit bus to the decoder, ``sb_in`` two cycles later
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

The streams follow AXI4-Stream. Once ``rec_tvalid`` is high, ``rec_tdata``
holds until the handshake. Outputs that are not valid hold their last value, 0
after reset.

Reset
-----

``rst_n`` low clears every register but the pass-through stages and the RAM
contents. Cycle 0 is the cycle in which ``rst_n`` rises, the one that ends at
the first clock edge that samples it high. From the cycle ``rst_n`` falls
through cycle 1, ``cfg_tready``, ``rec_tvalid`` and ``smp_out_tvalid`` are
low, ``smp_in`` samples are dropped, and configuration words are not accepted.
The sample of cycle 2 is the first one accepted. ``cfg_tready`` comes from a
register and is high from cycle 3, so the first configuration word is accepted
in cycle 3. After reset, tracking is disabled, every register holds its reset
value, the record FIFO and the history fill count are empty, a partly received
packet is forgotten, and a readback in progress is abandoned.

Configuration packets
---------------------

Every packet starts with a header word. ``cfg_tlast`` marks the last word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - command
   * - 23:16
     - length, the number of data words that follow
   * - 15:0
     - address (command-specific)

.. list-table:: Commands
   :header-rows: 1

   * - command
     - name
     - address
     - data words
   * - 0x01
     - WRITE_REGISTER
     - first register index
     - one word for each register, at consecutive indexes (length 1 or more)
   * - 0x02
     - WRITE_STATE
     - first plan entry (7:0)
     - two words for each entry, bits 31:0 then bits 63:32 of its state word (length even, 2 or more)
   * - 0x03
     - WRITE_GAIN
     - first plan entry (7:0)
     - as WRITE_STATE, for gain words
   * - 0x04
     - READ_HISTORY
     - start address (7:0), count - 1 (15:8)
     - none (length 0)

Data words are applied as they arrive. A RAM entry is written once both of its
words have arrived. Consecutive entries wrap from 255 to 0. Address bits above
those named are ignored.

A packet is malformed when its command is unknown, its length does not suit the
command, a register index is above 5, or ``cfg_tlast`` does not fall on the
word that the length gives. The outcome:

* Unknown command or a length that does not suit it: nothing in the packet is
  applied.
* Register index above 5 (the whole 16-bit address field counts): registers
  before it are written, and the rest of the packet is discarded.
* ``cfg_tlast`` early (truncated packet): the words up to and including the
  one with ``cfg_tlast`` are applied, and a RAM entry missing its second word
  is not written.
* ``cfg_tlast`` missing on the last word: the packet is applied, and the words
  after it are discarded up to and including the next word with ``cfg_tlast``.

Each malformed packet adds one to the configuration error count (4 bits,
saturating, cleared by reset), which every dwell record carries.

Registers
---------

.. list-table::
   :header-rows: 1

   * - index
     - name
     - bits
     - reset
     - description
   * - 0
     - CONTROL
     - 1:0
     - 0
     - bit 0 ``track_enable``, bit 1 ``pilot_enable``
   * - 1
     - PLAN_LENGTH
     - 8:0
     - 1
     - number of plan entries, 1 to 256 (0 and values above 256 read as 256)
   * - 2
     - THRESHOLD
     - 16:0
     - 0
     - lock threshold on the peak metric
   * - 3
     - NCO_PHASE
     - 31:0
     - 0
     - phase word for untracked dwells
   * - 4
     - NCO_FREQUENCY
     - 31:0
     - 0
     - frequency word for untracked dwells
   * - 5
     - NCO_RATE
     - 31:0
     - 0
     - rate word for untracked dwells

Register bits above those named are ignored. A register write takes effect
within 8 cycles after the handshake of its data word. A write to CONTROL that
sets ``track_enable`` while it is clear makes entry 0 the next entry and reads
its preset. Only the cycle in which the write takes effect is free, within 8
cycles of the handshake: starts before it are untracked, every later start is
tracked, and a start in the first to fourth cycle after it is a stale start
(first to fifth in ``contrail_bht_512``, second to sixth where its read waited
for an earlier read), whose write-back is cancelled (collisions below). A
write that clears
``track_enable`` takes effect at the next dwell start. A ``PLAN_LENGTH`` write
takes effect at the next dwell start, and the entry index then advances as
``(entry + 1) mod PLAN_LENGTH``, except at a tracked start 1 to 5 cycles after
the previous tracked start, which keeps the entry (collisions below).

Records
-------

``rec_tdata`` bit 127 gives the record type.

.. list-table:: Dwell record (type 0)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - plan entry
   * - 15:8
     - sequence number, counting dwell records from reset, dropped ones included (wraps)
   * - 16
     - locked
   * - 17
     - aborted
   * - 18
     - pilot tracking armed (locked, format not 0 and ``pilot_enable`` set, read with the estimate)
   * - 19
     - lost: dwell records were dropped since the last one accepted
   * - 23:20
     - lost count, saturating at 15
   * - 27:24
     - configuration error count
   * - 33:28
     - peak offset ``kp``
   * - 45:34
     - window start ``W``
   * - 62:46
     - peak metric ``M``
   * - 94:63
     - frequency residual ``f``
   * - 126:95
     - phase residual ``phi``
   * - 127
     - 0

For an aborted dwell, bits 16, 18 and 28 to 126 are 0.

Record timing
~~~~~~~~~~~~~

A dwell record is formed once the last sample of its window (sample
``W + K + 537``) has been taken. We call that sample's cycle cycle 0. When
nothing stands in the record's way, ``rec_tvalid`` rises in cycle 31 and the
handshake takes place in that cycle. Nothing stands in its way when:

* ``smp_in_tvalid`` was high in every cycle of the window;
* ``rec_tready`` is high from cycle 0 to the handshake;
* no earlier record is waiting in the FIFO;
* no readback is in progress and no readback record is on ``rec_tdata``
  from cycle 0 to the handshake;
* no dwell start and no reset come before the handshake.

With the SOSF at offset 0 its last sample comes K - 2 cycles before cycle 0,
so the handshake follows it by exactly K + 29 cycles (61 at K = 32), the
total of the specification's record budget. The output register is the
FIFO's first entry, so a record that finds the FIFO empty spends one cycle
there.
In every other case the record still meets the specification's bound of
K + 40 cycles, or waits for ``rec_tready`` and at most one readback transfer as
the collision rules below say.

A dwell start in cycle 28 or earlier aborts the search, and one from cycle 29
on lets the complete record through. An aborted record rises on ``rec_tvalid``
in the third cycle after the start's sample when nothing stands in its way.

.. list-table:: Readback record (type 1)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - history phase word (dwell record bits 126:63)
   * - 126:64
     - history timing word bits 62:0 (dwell record bits 62:0)
   * - 127
     - 1

A READ_HISTORY packet with start ``a`` and count ``n`` returns one readback
record for each address ``a`` to ``a + n - 1`` (mod 256) that has been written
since reset, in that order. Addresses not yet written are skipped. The address
of each record is its sequence number field.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a dwell record and a readback record at the output
     - The dwell record goes first. A readback record already on ``rec_tdata`` completes its handshake first, so a dwell record waits at most one transfer.
   * - a dwell record and a full record FIFO (four records, counting the one on ``rec_tdata``)
     - The new dwell record is dropped, also when a handshake happens in the same cycle. Its history entry still happens, and the predictor's update is written or cancelled as if the record had been sent. The next dwell record accepted carries the lost flag and count, and the count restarts.
   * - a readback and ``rec_tready`` low
     - The readback waits. No readback record is ever dropped.
   * - a READ_HISTORY packet while a readback is in progress
     - The header is taken, but the parser holds it until the earlier readback has sent its last record. ``cfg_tready`` falls in the second cycle after the held header's handshake, whether or not a further word was taken, so at most one word follows the header. A malformed READ_HISTORY header is held in the same way, and its error is counted when it is released.
   * - a history write and a readback read on the history RAMs
     - The history write goes first; the readback read follows in a later cycle and returns the new word if its address was written.
   * - a configuration write and a predictor access on ``u_state_ram`` or ``u_gain_ram``
     - The predictor goes first. ``cfg_tready`` is low while the configuration write waits. The specification bounds one write's wait for the RAM at 2 cycles (3 in ``contrail_bht_512``, specification, Two-cycle reads), but ``cfg_tready`` comes from a register behind the parser's two-word buffer, so the port sees longer low runs: runs of 3 cycles (4 in ``contrail_bht_512``) occur, ending up to 5 cycles after the write's handshake. The length of a low run is free, and the host must wait for ``cfg_tready``. The order of a preset read and a host write to the same entry does not change the outcome, since each write to the next entry also writes the preset registers.
   * - a host write to the state word of the entry of the current dwell, after the dwell start
     - The dwell's write-back is cancelled, whether it was still due or the host write follows it. The host's value stands.
   * - a host write to the next entry before its dwell starts
     - The preset registers take the written word, and the dwell starts with it, when the handshake of the entry's last data word is 16 or more cycles before the dwell start. Within those 16 cycles the order is free: either the dwell starts with the new word (and its update is written back as usual), or it starts with the old one, and the write then counts as after the start and goes to the RAM only, so a restart or stale start during the divide takes the words that the dwell started with. A stale start (below) takes the words that the preset registers hold, and its write-back is cancelled.
   * - a host write to the gain word of the current dwell's entry
     - It applies from the entry's next dwell. The current dwell keeps the words it started with.
   * - a dwell start during a search
     - The search is aborted and an aborted record is sent. See the specification's Dwell boundaries.
   * - a dwell start 1 to 5 cycles after a tracked dwell start (a short dwell)
     - The short dwell's aborted record is sent and goes into the history, and its entry is not written: no update and no propagation over the gap. If the new dwell is tracked it restarts the same entry, with the same preset words (except for a restart of a stale start, whose own read can land meanwhile) and the same plan index in its record, and the entry index advances only once for both. A host state write to that entry that counts as after the short dwell's start also cancels the restart's write-back.
   * - a host write to the short dwell's entry while the entry index's divide runs (the 5 cycles after a tracked start)
     - The write goes to the RAM only. A restart of that entry in those cycles keeps the words that the short dwell started with, and a state write cancels its write-back as above.
   * - a tracked dwell start while the next entry's words are read (a stale start): 6 to 9 cycles after the latest tracked dwell start, a restart included, or 1 to 4 cycles after a write that sets ``track_enable`` takes effect
     - The dwell takes the next entry's index with the words that the preset registers still hold (those of an earlier entry, or its own with a ``PLAN_LENGTH`` of 1, with any host write to the next entry that landed during the read), and its record carries that index. Its write-back is cancelled, so its entry keeps its state: no update and no propagation over the gap. A restart of that entry in the 5 cycles after the stale start keeps the cancel. The record format does not change, and the host cannot tell the dwell's record from any other.
   * - dwell records in consecutive cycles (dwell starts on consecutive valid samples while a search is pending)
     - Every record is sent as the FIFO allows, and every record writes both words of its history entry in one cycle, so the history holds each record of a chain of any length.
   * - a dwell start while a pilot correction is in flight
     - The correction is discarded.
   * - a pilot correction and a cycle without a valid sample
     - The correction is added to the phase in that cycle, without the frequency step.
   * - a pilot correction and the preset load at sample 1
     - The correction is discarded; the preset stands.

Contrail-BHT-512
----------------

``contrail_bht_512`` has the ports of ``contrail_bht`` and everything above,
with the differences below. Plan entries, history addresses and sequence
numbers are 9 bits wide, and the history holds the last 512 dwell records.

.. list-table:: Packets, registers and records
   :header-rows: 1

   * - item
     - ``contrail_bht_512``
   * - WRITE_STATE, WRITE_GAIN
     - first plan entry in header bits 8:0; consecutive entries wrap from 511 to 0
   * - READ_HISTORY
     - start address bits 7:0 in header bits 7:0 and bit 8 in header bit 16; count - 1 bits 7:0 in header bits 15:8 and bit 8 in header bit 17; header bits 23:18 must be 0, else the packet is malformed (unknown length: nothing is applied); addresses run modulo 512, count 1 to 512
   * - PLAN_LENGTH
     - bits 9:0, 1 to 512; 0 and values above 512 read as 512
   * - dwell record
     - plan entry bits 7:0 in bits 7:0 and bit 8 in bit 93; sequence number bits 7:0 in bits 15:8 and bit 8 in bit 94, wrapping at 512; frequency residual ``f`` in bits 92:63, sign-extended from bit 92; for an aborted dwell bits 16, 18, 28 to 92 and 95 to 126 are 0
   * - readback record
     - address (the sequence number) in bits 79:72 and bit 31; plan entry in bits 71:64 and bit 30; a record for each written address ``a`` to ``a + n - 1`` modulo 512

The fields of ``f`` above bit 92 hold no information in ``contrail_bht``
either, since ``|f|`` stays below ``2^26``.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The state, gain and history RAMs take two cycles to read. The rows below
replace the rows of the same requests above. Everything else keeps the
timing given above.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome in ``contrail_bht_512``
   * - a write to CONTROL that sets ``track_enable``
     - Only the cycle in which the write takes effect is free, as in ``contrail_bht``, and a start in the first to fifth cycle after it is a stale start (second to sixth where its read waited for an earlier read).
   * - a configuration write or a write-back and a preset read on ``u_state_ram`` or ``u_gain_ram``
     - The read goes first, and every other access of that RAM, a second preset read included, waits in the cycle after it. ``cfg_tready`` is low while a configuration write waits. A host write or write-back to the next entry that lands in the second or third cycle after the read replaces the read's word, so the preset holds the written word, as in ``contrail_bht``.
   * - a tracked dwell start while the next entry's words are read (a stale start)
     - 6 to 10 cycles after the latest tracked dwell start, a restart included, or 1 to 5 cycles after a write that sets ``track_enable`` takes effect (2 to 6 where its read waited for an earlier read). Outcome as in ``contrail_bht``. A tracked dwell that starts 11 or more cycles after the latest tracked start takes the next entry's words.
   * - a history write and a readback read on the history RAMs
     - No readback read is issued in the cycle before a dwell record reaches the history, so the history write goes first, as in ``contrail_bht``. A readback record leaves every 7 cycles on an idle output (6 in ``contrail_bht``).

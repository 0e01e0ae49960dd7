Contrail-BHT integration notes
==============================

These notes are for the owner of the demodulator top who places
``contrail_bht`` or ``contrail_bht_512``. They describe release 4.1, which
holds both blocks of release 4.0 with five faults of the RTL mended in both
(Errata of releases 3.1 and 4.0) and the scan enable timed in mode
``shift`` (Test, Scan enable). Both blocks are laid out again:
``contrail_bht`` in release 3.0's outline and pins (run 48) and
``contrail_bht_512``, the derivative for plans of up to 512 entries
(Contrail-BHT-512), in release 4.0's (run 47). What changed for the chip is
in the change sections, the latest first. Function and ports are described
in *Contrail-BHT specification* and *Contrail-BHT interface*.

Release 4.1 is the tree of commit 451086f. From a fresh clone of it with an
empty build folder, ``make signoff`` gave SIGNOFF PASS for both blocks and
built both sets of views. Release 4.0 is the tree of commit 617ac78, release
3.1 that of commit 0ca3839, release 3.0 that of commit adc7723, release 2.0 that of commit
80bbaff, release 1.2 that of commit db0061f, release 1.1 that of commit
7c2382f and release 1.0 that of commit 34ff4a1; each is rebuilt by checking
out its commit and running ``make signoff`` there (release 1.2's rebuilds
release 1.1 from commit 7c2382f first, which the checkout's history must
hold). The sections after the change sections were written for earlier
releases and give the figures of the run they name (run 33 of release 3.0,
run 27 of release 2.0, run 17 of release 1.1, or run 15 of release 1.0);
where a later release differs, its change section gives its figure.

Timing figures are of two kinds, and each is marked. Sign-off figures come
from the sign-off command, whose extraction does not see the metal fill. Our
figures come from our extraction of the filled layout and the flow's timing
script (``make timing``). The delivered parasitics, Liberty views and plain
constraints are made from the same extraction.

Contrail-BHT-512
----------------

``contrail_bht_512`` is a second block, released with release 4.0, for chips
whose beam-hopping plans have up to 512 entries and that keep a history of
the last 512 dwells. It has the ports, pin names, clock, modes, port
budgets and latencies of ``contrail_bht`` (record at K + 29 cycles, pilot
correction 17, soft-bit bus exactly 2), and it is delivered as its own set
of views under its own name (``make CONFIG=contrail_bht_512 views``, or
``make views`` for both blocks). Its single-port memories are the kit's
RM_IHPSG13_1P_512x64_c2_bm_bist, read in two cycles. Its layout is run 47
(record *Layouts of release 4.1*), in the outline and pins of release 4.0's
run 43.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,858.08 x 1,239.84 um (2,303,722 um2, 20.4% more than
``contrail_bht``). Every signal pin keeps ``contrail_bht``'s edge, layer
and order, spread over the new edges by the same rule: samples and
configuration on the west edge and samples out and records on the east edge
on Metal3, the soft-bit bus south in and north out on Metal4 at matching x
in the corridor (``contrail_bht_512`` views, ``sb_pin_order.csv``). The
block's supply pins are TopMetal1 straps at release 3.1's pitch over the
new width, fed where the chip's TopMetal2 pairs cross them (216 points on
VDD and 228 on VSS); the static drop is 0.49% by sign-off.

Clock
~~~~~

The port budgets count from the mean clock arrival at the block's
registers, so the chip should deliver its clock to ``clk`` earlier by that
arrival, as for ``contrail_bht`` (Constraints for the chip).

.. list-table::
   :header-rows: 1

   * - figure, sign-off (ns)
     - ``contrail_bht_512``, run 47
     - ``contrail_bht``, run 48
   * - mean clock arrival, slow / typical / fast
     - 1.836 / 1.191 / 0.816
     - 2.345 / 1.473 / 0.975
   * - clock skew
     - 0.107
     - 0.114
   * - port skew
     - 0.049
     - 0.070

Views
~~~~~

The views carry the block's name: ``contrail_bht_512.lef``,
``contrail_bht_512_slow.lib`` and ``_fast.lib`` (func),
``contrail_bht_512_shift_slow.lib`` and ``_shift_fast.lib``, plain SDC by
mode and corner, the netlist ``contrail_bht_512.v``, SPEF at both corners
and the GDS. The two-cycle exceptions stay inside the block: the plain SDC
keeps them for timing the block alone, and the Liberty views hold no such
path.

Power and scan
~~~~~~~~~~~~~~

The workload's power is 21.33 mW by sign-off at 150 MHz (``contrail_bht``
22.06 mW). The 8 scan chains hold 710 or 711 flip-flops each, and the 34
spare flip-flops stay off every chain.

Software changes
~~~~~~~~~~~~~~~~

The chip's software must know these differences from ``contrail_bht``
(interface document, Contrail-BHT-512):

.. list-table::
   :header-rows: 1

   * - item
     - ``contrail_bht_512``
   * - WRITE_STATE, WRITE_GAIN
     - first plan entry in header bits 8:0, entries 0 to 511
   * - READ_HISTORY
     - ninth bits of the start in header bit 16 and of count - 1 in header bit 17; header bits 23:18 must be 0
   * - PLAN_LENGTH
     - bits 9:0, 1 to 512 (0 and values above 512 read as 512)
   * - dwell record
     - plan entry bit 8 in bit 93, sequence number bit 8 in bit 94, frequency residual in bits 92:63 sign-extended from bit 92
   * - readback record
     - address bit 8 in bit 31, plan entry bit 8 in bit 30, addresses modulo 512
   * - timing
     - stale starts 6 to 10 cycles after a tracked start and 1 to 5 after a tracking enable; a readback record every 7 cycles on an idle output

Software that reads the frequency residual of ``contrail_bht`` as a 32-bit
field still reads it correctly from ``contrail_bht_512`` if it sign-extends
from bit 92 first; no value of the residual needs bits 94:93.

Two-cycle reads
~~~~~~~~~~~~~~~

The paths from the four 512x64 macros to their capture registers have two
cycles of setup and one of hold in the delivered constraints, in every mode.
They lie inside the block, so the chip's timing sees them only through the
Liberty views, which hold no such path.

Errata of releases 3.1 and 4.0
------------------------------

Chips on release 3.1's ``contrail_bht`` and on release 4.0's ``contrail_bht``
and ``contrail_bht_512`` keep the faults below, which release 4.1 mends in
both blocks. Software that keeps every dwell at least 16 valid samples long
(Dwell boundaries in the specification) and starts no dwell within 16 cycles
of the handshake of a write that sets ``track_enable`` meets none of them.

.. list-table::
   :header-rows: 1

   * - fault
     - blocks
     - when it shows
   * - A pilot correction in flight survives an even number of dwell starts
       in the 11 cycles after its field's last on-time sample, and turns the
       new dwell's phase by ``e16`` times the new dwell's pilot gain.
     - both
     - two dwell starts within 11 valid samples of a pilot field's end
   * - A host write or write-back granted in the cycle of a tracked start at
       the port reaches the preset registers, so a restart or stale start in
       the next 9 cycles takes the new words, while a restart's update is
       computed from the old ones.
     - both
     - a restart or stale start after such a write, that is, a dwell of 9
       valid samples or fewer
   * - A dwell record formed in the cycle after another takes the lost flag
       and count from before the other record met the FIFO.
     - both
     - dwell starts on consecutive valid samples while records are dropped
   * - Dwell records formed in consecutive cycles leave every record of the
       chain but the last with the timing word that its history address
       held before (readback bits 126:64).
     - both
     - dwell starts on consecutive valid samples while a search is pending
   * - A dwell that starts while the read of a write that sets
       ``track_enable`` is in flight (about 4 to 6 cycles after the write's
       handshake) is left untracked, where the specification tracks it as a
       stale start.
     - ``contrail_bht``
     - a dwell start within 16 cycles of that handshake

The scan enable's change between shift and capture was timed in no mode on
the layouts of releases 3.1 and 4.0 (every mode held ``scan_en`` constant).
Release 4.1 times it in shift (Test, Scan enable).

Changes from release 4.0
------------------------

Release 4.1 keeps release 4.0's ports, modes, clock (150 MHz, 6.667 ns in
``func``, 50 MHz in ``shift``), port budgets and latencies in both blocks:
the record leaves at K + 29 cycles, the pilot correction takes 17 cycles and
the soft-bit bus 2. Its RTL mends the five faults of Errata of releases 3.1
and 4.0, so the netlists, placement, clock trees, routing, fill and every
view of both blocks are new.

Function
~~~~~~~~

At the ports the mends show only in the cases of the errata table. The
interface document gives each outcome (Registers, Records, Collisions):

* every dwell record of a chain in consecutive cycles keeps both words of
  its history entry;
* a record formed in the cycle after another carries the lost flag and count
  with the other's outcome;
* a write granted in the cycle of a tracked start goes to the RAM only, so a
  restart or stale start during the divide takes the words its dwell started
  with;
* a pilot correction is discarded whatever the number of dwell starts in
  flight;
* after a write that sets ``track_enable`` only the cycle in which it takes
  effect is free, and ``contrail_bht`` has 4 stale starts after it (5 in
  ``contrail_bht_512``).

Software written for release 4.0 runs unchanged. Software that keeps to the
rule of the errata sees no difference.

Masks, outline and pins
~~~~~~~~~~~~~~~~~~~~~~~

Every mask layer is new in both blocks. The outlines, the pins, the macros'
places and orientations and the power grids are release 4.0's:
``contrail_bht`` keeps 1,693.44 x 1,130.22 um (1,913,960 um2) and
``contrail_bht_512`` 1,858.08 x 1,239.84 um (2,303,722 um2), and the
floorplan check holds every pin to its edge, layer and order. The static
drop is 0.22% in ``contrail_bht`` and 0.49% in ``contrail_bht_512`` by
sign-off.

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - figure, sign-off (ns)
     - ``contrail_bht``, release 4.0 (run 37)
     - ``contrail_bht``, release 4.1 (run 48)
     - ``contrail_bht_512``, release 4.1 (run 47)
   * - mean clock arrival, slow / typical / fast
     - 2.202 / 1.411 / 0.961
     - 2.345 / 1.473 / 0.975
     - 1.836 / 1.191 / 0.816
   * - clock skew
     - 0.109
     - 0.114
     - 0.107

The chip should deliver its clock to ``clk`` earlier by each block's mean
arrival, and must time the top again with release 4.1's views, which
``make views`` writes for both blocks in both modes at both corners.

Power and scan
~~~~~~~~~~~~~~

The workload's power is 22.06 mW by sign-off for ``contrail_bht`` (23.05 mW
in release 4.0) and 21.33 mW for ``contrail_bht_512`` (21.23 mW), and 19.33
mW for ``contrail_bht`` by our extraction with fill. The 8 scan chains hold
708 or 709 flip-flops each in ``contrail_bht`` (36 spares off the chains) and
710 or 711 in ``contrail_bht_512`` (34 spares), stitched again by location,
so the chain order and the capture responses are new and the scan patterns
must be made again for release 4.1. ``scan_en`` now has a budget in
``shift`` (Test, Scan enable).

Changes from release 3.0
------------------------

Release 3.1 gives power back. Its function, ports, protocol at every port,
modes, clock (150 MHz, 6.667 ns in ``func``, 50 MHz in ``shift``) and
latencies are release 3.0's: the record leaves at K + 29 cycles, the pilot
correction takes 17 cycles and the soft-bit bus 2. The RTL gates 13 more
register groups (specification, Workload power), so the netlist, placement,
clock tree, routing, fill and every view are new.

Masks
~~~~~

Every mask layer is new: the cells, their wiring and the fill all moved. The
outline, the pins, the macros' places and orientations and the power grid
are release 3.0's, so the block's frame, its supply straps and its pin
shapes are the same: the final DEFs of the two releases hold the same die
area, pins, macro placements and special nets line for line.

Outline and pins
~~~~~~~~~~~~~~~~

The die is release 3.0's, 1,693.44 x 1,130.22 um (1,913,960 um2), and every
one of the 625 signal pins keeps release 3.0's position, edge and layer
(runs/pins_3_0.csv, and the delivered LEF). The floorplan check compares
them with release 2.0's edges, layers and order and passes. The supply
straps and the TopMetal2 crossings that the chip must provide are those of
release 3.0 (Changes from release 2.0, Supply straps), and the sign-off drop at them is 0.30%
(3.6 mV on VDD).

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - period in ``func`` (ns)
     - 6.667
     - 6.667
   * - mean clock arrival, slow / typical / fast, sign-off (ns)
     - 1.907 / 1.217 / 0.820
     - 2.202 / 1.411 / 0.961
   * - clock skew, sign-off (ns)
     - 0.118
     - 0.109
   * - port skew, sign-off (ns)
     - 0.043
     - 0.062
   * - clock skew, ours with fill, slow / fast (ns)
     - 0.124 / 0.099
     - 0.128 / 0.088

The tree is about 0.3 ns longer at the slow corner: the new gates add
branches, and the balance stage adds delay buffers to bring the early ones
to the rest (specification, Clock tree). The chip should deliver its clock
to ``clk`` earlier by the block's mean arrival, as before, and must time the
top again with release 3.1's views, which ``make views`` writes in both modes
at both corners.

Liberty arcs
~~~~~~~~~~~~

We read release 3.0's and release 3.1's func views as for the earlier
releases: the clock edge at ``clk`` at time zero, inputs with no driver,
20 fF on every output, setup as the period less the required time. The
table gives the worst port of each group in ns.

.. list-table::
   :header-rows: 1

   * - port group and arc
     - slow, 3.0
     - slow, 3.1
     - fast, 3.0
     - fast, 3.1
   * - ``smp_in_``, setup
     - 0.431
     - 0.168
     - -0.122
     - -0.204
   * - ``cfg_``, setup
     - 0.246
     - -0.363
     - -0.322
     - -0.567
   * - ``rec_tready``, setup
     - 0.104
     - -0.283
     - -0.310
     - -0.474
   * - ``sb_in``, setup
     - -1.392
     - -1.512
     - -0.917
     - -0.961
   * - ``rst_n``, setup (recovery at the synchronizer)
     - -1.762
     - -1.951
     - -1.021
     - -1.152
   * - ``smp_in_``, hold
     - 1.356
     - 1.563
     - 0.590
     - 0.741
   * - ``sb_in``, hold
     - 1.533
     - 1.886
     - 0.672
     - 0.825
   * - ``smp_out_``, clock to output, latest
     - 3.418
     - 3.660
     - 1.363
     - 1.477
   * - ``rec_``, clock to output, latest
     - 3.653
     - 4.135
     - 1.450
     - 1.649
   * - ``sb_out``, clock to output, latest
     - 2.922
     - 3.511
     - 1.210
     - 1.436
   * - ``scan_out``, clock to output, latest
     - 3.716
     - 4.085
     - 1.511
     - 1.684

The arcs count from the clock port, so they move with the tree's insertion,
which grows by 0.29 ns at the slow corner and 0.14 ns at the fast one: the
inputs need their data earlier and the outputs come later by about that
much, and the ports whose registers moved in the new placement (the record
output, the soft-bit stages) by up to 0.5 ns more. Measured from the mean
clock arrival at the registers, as the specification's budgets are, every
port meets its budget at both corners by sign-off and by our timing.

Power
~~~~~

The workload's power is 23.05 mW by sign-off at 150 MHz (27.74 mW for
release 3.0), against a budget of 27.9 mW, so the chip may plan 4.85 mW of
margin. Of it 10.45 mW are flip-flops, 5.15 mW the clock tree and its gates, 5.63 mW
combinational logic and repair buffers and 1.81 mW the SRAMs. Our figure
with fill is 20.31 mW (23.26 mW for release 3.0). The static drop is 0.30%
by sign-off. Leakage is unchanged at 0.011 mW.

Scan chains
~~~~~~~~~~~

The 8 chains were stitched again by location and hold 697 or 698 flip-flops
each, as in release 3.0; the 36 spare flip-flops stay off every chain. The
chain trace and the shift simulation passed on the final netlist, and the
scan ports, their order and the shift protocol are unchanged. The new gates
take ``scan_en`` as their test enable, so every register is clocked in
shift. A capture cycle loads a gated register only when its gate's enable
is high, so the capture responses, like the chain order, are this netlist's
own: patterns must be made again for release 3.1, and the functional state
after a scan phase is defined only after a reset.

Changes from release 2.0
------------------------

Release 3.0 gives area back to the chip. Its RTL, function, ports, protocol
at every port, modes, clock (150 MHz, 6.667 ns in ``func``, 50 MHz in
``shift``) and latencies are release 2.0's: the record leaves at K + 29
cycles, the pilot correction takes 17 cycles and the soft-bit bus 2. The
synthesized netlist is release 2.0's; the floorplan, placement, clock tree,
routing, fill and every view are new.

Masks
~~~~~

Every mask layer is new, and no layer of release 2.0's GDS can be reused.
The outline, the macros' places, the power grid, the placement, the routing
and the fill all moved.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,693.44 x 1,130.22 um (1,913,960 um2, 12.7% less than release
2.0's 1,812.48 x 1,209.60 um), with the core 1,683.84 x 1,122.66 um inside
margins of 4.8 um east and west and 3.78 um north and south. Every one of the
625 signal pins keeps release 2.0's edge, layer and order along its edge,
which the floorplan check compares with release 2.0's table
(``make check-floorplan``). Their positions move:

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins
     - pitch (um)
     - first and last, north to south or west to east (um)
   * - west, Metal3
     - 77: ``cfg_``, ``clk``, ``rst_n``, ``smp_in_``, ``scan_``
     - 1.68
     - y 348.18 (``cfg_tdata[0]``) to 220.50 (``scan_out[7]``)
   * - east, Metal3
     - 156: ``smp_out_``, ``rec_``
     - 3.36
     - y 544.74 (``smp_out_tdata[0]``) to 23.94 (``rec_tvalid``)
   * - south, Metal4
     - 196: ``sb_in``, bit 0 westmost
     - 0.48
     - x 1,474.08 to 1,567.68
   * - north, Metal4
     - 196: ``sb_out``, at the x of the same bit of ``sb_in``
     - 0.48
     - x 1,474.08 to 1,567.68

Every pin's position is in runs/pins_3_0.csv, written from the final DEF by
scripts/pin_table.py, and in the delivered LEF; ``sb_pin_order.csv`` in the
views gives the soft-bit bus's bit order and x positions.

Supply straps
~~~~~~~~~~~~~

The block's supply pins are 4 um TopMetal1 straps running north-south over
the full height, at x = 29.8 + 100 n um (VSS, n = 0 to 16) and x = 79.8 +
100 n um (VDD, n = 0 to 16) on the die, 17 of each. The block draws no
TopMetal2. The chip's TopMetal2 supply pairs must cross the block east-west
every 100 um, 10 um lines 6 um apart (the kit's TM2.bR asks for 5 um between
wide lines), centred at y = 50 + 100 n um for n = 0 to 10, with VDD at
y = 42 + 100 n and VSS at y = 58 + 100 n: 11 pairs, where release 2.0 took
12. The chip joins its pairs to the straps at each crossing; the sign-off drop of
0.25% (2.9 mV on VDD) counts only those 187 feeds a net, and the chip's
own drop to them adds to it, so the chip keeps its part within the remaining
2.75% of the 3% budget.

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - period in ``func`` (ns)
     - 6.667
     - 6.667
   * - mean clock arrival, slow / typical / fast, sign-off (ns)
     - 1.775 / 1.127 / 0.755
     - 1.907 / 1.217 / 0.820
   * - clock skew, sign-off (ns)
     - 0.134
     - 0.118
   * - port skew, sign-off (ns)
     - 0.062
     - 0.043
   * - clock skew, ours with fill, slow / fast (ns)
     - 0.143 / 0.117
     - 0.124 / 0.099

The tree is about 0.13 ns longer at the slow corner: it has a buffer by
region round the stack of single-port RAMs (specification, Clock tree). The
chip should deliver its clock to ``clk`` earlier by the block's mean
arrival, as before.

Liberty arcs
~~~~~~~~~~~~

We read release 2.0's and release 3.0's func views as for the earlier
releases: the clock edge at ``clk`` at time zero, inputs with no driver,
20 fF on every output, setup as the period less the required time. The
table gives the worst port of each group in ns.

.. list-table::
   :header-rows: 1

   * - port group and arc
     - slow, 2.0
     - slow, 3.0
     - fast, 2.0
     - fast, 3.0
   * - ``smp_in_``, setup
     - 0.635
     - 0.431
     - -0.016
     - -0.122
   * - ``cfg_``, setup
     - 0.419
     - 0.246
     - -0.248
     - -0.322
   * - ``rec_tready``, setup
     - 0.226
     - 0.104
     - -0.271
     - -0.310
   * - ``sb_in``, setup
     - -1.248
     - -1.392
     - -0.854
     - -0.917
   * - ``rst_n``, setup (recovery at the synchronizer)
     - -1.451
     - -1.762
     - -0.924
     - -1.021
   * - ``smp_in_``, hold
     - 1.351
     - 1.356
     - 0.612
     - 0.590
   * - ``sb_in``, hold
     - 1.540
     - 1.533
     - 0.656
     - 0.672
   * - ``smp_out_``, clock to output, latest
     - 3.057
     - 3.418
     - 1.266
     - 1.363
   * - ``rec_``, clock to output, latest
     - 3.242
     - 3.653
     - 1.293
     - 1.450
   * - ``sb_out``, clock to output, latest
     - 2.691
     - 2.922
     - 1.111
     - 1.210
   * - ``scan_out``, clock to output, latest
     - 3.654
     - 3.716
     - 1.473
     - 1.511

The views give each input its own arc, and the new placement moves the
registers behind the ports: the record output now stands north of the east
pins, so ``rec_`` clock-to-output grows, and the sample input and the
configuration parser spread over the band. Every port meets the
specification's budget at both corners by sign-off and by our timing. The
chip's timer must time the top again with the release 3.0 views, which
``make views`` writes in both modes at both corners.

Power
~~~~~

The workload's power is 27.74 mW by sign-off at 150 MHz (26.05 mW for
release 2.0), against a budget of 27.9 mW. Of it 14.90 mW are sequential,
5.63 mW clock, 5.40 mW combinational and 1.81 mW the SRAMs. Our figure with
fill is 23.26 mW (21.48 mW for release 2.0). The clock tree round the stack
and the larger cells of the setup repair take the difference
(runs/release_3_0.rst).

Scan chains
~~~~~~~~~~~

The 8 chains were stitched again by location and hold 697 or 698 flip-flops
each, as in release 2.0; the 36 spare flip-flops stay off every chain. The
chain trace and the shift simulation passed on the final netlist, and the
scan ports, their order and the shift protocol are unchanged.

Changes from release 1.2
------------------------

Release 2.0 runs at 150 MHz (6.667 ns), for carriers of up to 75 Mbaud at two
samples a symbol. Its function, ports, protocol at every port, modes and
latencies are release 1.2's: the record leaves at K + 29 cycles, the pilot
correction takes 17 cycles and the soft-bit bus 2. The RTL changes three
units to meet the shorter cycle (specification, Timing at 150 MHz), and the
testbench of release 1.2 passes on it unchanged.

Masks
~~~~~

Every mask layer is new. The placement, clock tree, power grid vias and
routing were built again, so no layer of release 1.2's GDS can be reused.
Release 1.2's change in metal is part of the netlist now, and its spare
flip-flop ``read_stage3`` is an ordinary register on a scan chain.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is release 1.2's, 1,812.48 x 1,209.60 um, with the core
1,802.88 x 1,202.04 um. Every one of the 625 signal pins keeps its layer and
position, which the floorplan check compares with a table read from release
1.2's final DEF (``make check-floorplan``). No pin moved. The TopMetal1 supply
straps keep their x positions, but the short TopMetal1 pieces that release
1.2 had at x = 815.6 um in the gap between the state and gain RAMs are gone,
since the gap holds no placement rows now.

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - period in ``func`` (ns)
     - 7.14
     - 6.667
   * - mean clock arrival, slow / typical / fast, sign-off (ns)
     - 1.590 / 1.004 / 0.669
     - 1.775 / 1.127 / 0.755
   * - clock skew, sign-off (ns)
     - 0.232
     - 0.134
   * - port skew, sign-off (ns)
     - 0.070
     - 0.062
   * - clock skew, ours with fill, slow / fast (ns)
     - 0.201 / 0.111
     - 0.143 / 0.117

Our extraction of release 2.0 takes the LEF's 20 ohms a via cut, as
sign-off's does, where release 1.2's took the database's 2 ohms, so our
figures of the two releases come from different extractions.

The tree is about 0.19 ns longer at the slow corner, since the balance stage
puts delay buffers in front of early branches and repeaters on long trunk
wires. The chip should deliver its clock to ``clk`` earlier by the block's
mean arrival, as before (see Clock and reset). Scan shift stays at 50 MHz.

Liberty arcs
~~~~~~~~~~~~

We read release 1.2's and release 2.0's func views at the conditions of the
views check, as for Changes from release 1.0 below: the clock edge at ``clk``
at time zero, inputs with no driver, 20 fF on every output. Setup is the
period less the required time, so that it is comparable at both periods. The
table gives the worst port of each group in ns.

.. list-table::
   :header-rows: 1

   * - port group and arc
     - slow, 1.2
     - slow, 2.0
     - fast, 1.2
     - fast, 2.0
   * - ``smp_in_``, setup
     - 1.722
     - 0.635
     - 0.736
     - -0.016
   * - ``cfg_``, setup
     - 0.697
     - 0.419
     - 0.282
     - -0.248
   * - ``rec_tready``, setup
     - 0.906
     - 0.226
     - 0.257
     - -0.271
   * - ``sb_in``, setup
     - -0.194
     - -1.248
     - -0.171
     - -0.854
   * - ``rst_n``, setup (recovery at the synchronizer)
     - 0.218
     - -1.451
     - 0.061
     - -0.924
   * - ``smp_in_``, hold
     - 1.161
     - 1.351
     - 0.465
     - 0.612
   * - ``sb_in``, hold
     - 1.268
     - 1.540
     - 0.504
     - 0.656
   * - ``smp_out_``, clock to output, latest
     - 2.817
     - 3.057
     - 1.098
     - 1.266
   * - ``rec_``, clock to output, latest
     - 3.237
     - 3.242
     - 1.248
     - 1.293
   * - ``sb_out``, clock to output, latest
     - 3.360
     - 2.691
     - 1.264
     - 1.111
   * - ``scan_out``, clock to output, latest
     - 4.159
     - 3.654
     - 1.556
     - 1.473

Most of the change in setup comes from the input slew: the views give each
input the slew that the constraints' data limit leaves at its pin, which is
now at most 0.64 ns where release 1.2's views took up to 1.75 ns. The longer
tree moves hold and clock-to-output later by about the growth of the mean
arrival. Every port meets the specification's budget at both corners by
sign-off and by our timing. The chip's timer must time the top again with
the release 2.0 views, which ``make views`` writes in both modes at both
corners, at the new period.

Transitions
~~~~~~~~~~~

The constraints hold every data pin and port to 0.64 ns at every corner, no
longer to 1.75 ns, and the clock tree to 0.23 ns as before (specification,
Transition limits). Our timing with fill gives at most 0.570 ns on data pins
and 0.203 ns on the tree at the slow corner, and our timing also holds the
SRAM inputs to 0.446 ns (0.327 ns worst). The plain SDC views carry the
limits.

Power
~~~~~

The workload's power is 26.05 mW by sign-off at 150 MHz (25.30 mW for
release 1.2 at 140 MHz), against a budget of 27.9 mW, the same energy a
sample as release 1.1's 26.0 mW at 140 MHz. Of it 14.79 mW are sequential,
4.89 mW clock, 4.56 mW combinational and 1.81 mW the SRAMs. Our figure with
fill is 21.48 mW (21.08 mW for release 1.2). The static drop is 0.43% on VDD
(5.2 mV) by sign-off, up from 0.083%, since each rail's stacked via to a
TopMetal1 strap now has two columns of cuts, and stays far inside 3%.

Scan chains
~~~~~~~~~~~

The 8 chains were stitched again and hold 697 or 698 flip-flops each (693 or
694 in release 1.2), with ``read_stage3`` and the new registers of the RTL
changes on them. The 36 spare flip-flops stay off every chain. The chain
trace and the shift simulation passed on the final netlist (record *Release
2.0*), and the scan ports, their order and the shift protocol are unchanged.

Changes from release 1.1
------------------------

Release 1.2 settles dwell starts that come 1 to 5 cycles after a tracked dwell
start, such as a glitch on ``smp_in_tuser`` (specification, Dwell boundaries).
Release 1.1 left them outside its specification, and with the update of the
dwell before still in the predictor's pipeline it wrote one plan entry's
update into another entry, which stayed wrong over every later visit of that
beam. In release 1.2 such a start ends the earlier dwell as a short dwell:

* The short dwell's record is sent as an aborted record (aborted flag, its
  plan index), and it goes into the history as before.
* Its update is dropped. Its entry is not written, and the propagation over
  the revisit gap is not applied.
* A tracked start in those 5 cycles restarts the same entry, with the same
  preset words and the same plan index, and the entry index advances only
  once.

A tracked start 6 to 9 cycles after a tracked start (a stale start) comes
while the next entry's words are still being read. Release 1.1 gave it the
next entry's index with the earlier entry's words and wrote its update, made
from those words, into its own entry, which then also stayed wrong. In release
1.2 the stale start runs as before, but its write-back is cancelled, as for a
dwell whose entry the host writes after its start, so its entry keeps its
state. A restart of a stale start keeps the cancel. No entry is now written
with an update made from another entry's words, for any spacing of dwell
starts.

The record format, the ports and the protocol at every port do not change.
The host sees a short dwell as an aborted record followed by a record of the
same plan index, and a stale start as an ordinary record of the next plan
index.

Masks
~~~~~

The change is made from eleven spare cells placed in release 1.1, in region
``c3_r2`` (two ``mux2``, two ``nor2``, two ``a21oi``, two ``inv``, one
``o21ai``, one ``nand2`` and one scan flip-flop), wired in metal. No cell is added, removed, moved or resized, and the clock tree, the
pins and the outline are those of release 1.1 (the sign-off command's frozen
check: base layers, clock tree, pins, pin order and outline unchanged, 0
cells added, removed, resized or moved). ``make check-metal-only`` compares
the two final GDS files layer by layer, fill included:

.. list-table::
   :header-rows: 1

   * - layer (GDS)
     - top-level shapes added / removed
     - via or wire cells added / removed
   * - Metal1 (8/0)
     - 21 / 25
     - 55 / 53
   * - Metal1 fill (8/22)
     - 5 / 2
     - 0 / 0
   * - Via1 (19/0)
     - 0 / 0
     - 55 / 53
   * - Metal2 (10/0)
     - 117 / 124
     - 156 / 134
   * - Metal2 fill (10/22)
     - 177 / 165
     - 0 / 0
   * - Via2 (29/0)
     - 0 / 0
     - 101 / 81
   * - Metal3 (30/0)
     - 111 / 78
     - 182 / 102
   * - Metal3 fill (30/22)
     - 250 / 215
     - 0 / 0
   * - Via3 (49/0)
     - 0 / 0
     - 81 / 21
   * - Metal4 (50/0)
     - 105 / 28
     - 189 / 29
   * - Metal4 fill (50/22)
     - 767 / 802
     - 0 / 0
   * - Via4 (66/0)
     - 0 / 0
     - 108 / 8
   * - Metal5 (67/0)
     - 82 / 7
     - 108 / 8
   * - Metal5 fill (67/22)
     - 683 / 662
     - 0 / 0

The masks of Metal1 to Metal5 and Via1 to Via4 change. Every other layer of
the 42 in the files is unchanged, the front-end layers, their fill, TopVia1,
TopMetal1 and its fill, the pin and text layers among them. The fill changes
only where the new wires run, because the fill step runs again on the changed
database.

Spares used and left, from the final netlist:

.. list-table::
   :header-rows: 1

   * - region
     - used
     - left
   * - ``c3_r2``
     - 11 (``mux2`` 0 and 1, ``nor2`` 0 and 1, ``a21oi`` 0 and 1, ``inv`` 0
       and 1, ``o21ai`` 0, ``nand2`` 0, ``sdfrbpq`` 0)
     - 4
   * - each of the other 17 regions
     - 0
     - 15
   * - all
     - 11
     - 259

The ties of the spares whose inputs are all taken stay in place and drive
nothing. The flip-flop ``spare_c3_r2_sdfrbpq_0`` now holds ``read_stage3``. It
takes the predictor's reset, keeps its own leaf of the clock tree, and its scan
input and scan enable stay tied low, so it is on no scan chain and scan cannot
test its two pins' faults. Its tie-high, freed from its reset pin, holds the
``o21ai`` gate's third input high.

Timing and power
~~~~~~~~~~~~~~~~

The new gates sit between registers of the predictor, 60 to 130 um from the
spares. Own timing with fill gives them at least 2.15 ns of setup at the slow
corner and 0.23 ns of hold at the fast corner (enable of ``u_pipeline_gate``
+2.16 and +0.56 ns, ``s1_valid`` +2.52 and +0.45 ns, ``pipeline_cancel``
+2.24 and +0.30 ns, ``current_cancel`` +3.34 and +0.31 ns, ``read_stage3``
+5.69 and +0.23 ns, run 20). Every other figure of our timing with fill is
release 1.1's to the picosecond: setup +0.142 ns, hold +0.094 ns, clock skew
0.201 ns, NCO loop +0.323 and +2.314 ns
setup. The Liberty views and the plain SDC change only by the transition
limits below, and the pins do not move. Power with fill is 21.08 mW, as in
release 1.1. The sign-off figures are in the record *Release 1.2*.

Constraints and views
~~~~~~~~~~~~~~~~~~~~~

* The constraints now set transition limits: 0.23 ns on the clock tree and
  1.75 ns on every other pin and port (specification, Transition limits). The
  layout meets both (0.175 and 1.604 ns worst, own with fill at the slow
  corner). The plain SDC views carry the limits, and the Liberty views give
  each input the slew that the data limit leaves at its pin.
* ``make views`` also writes Liberty views of mode shift at both corners
  (see Hand-off views), so that the chip can time scan shift with a view of
  that mode.

Changes from release 1.0
------------------------

Release 1.1 gates the clocks of the holding registers. Every register group
of 8 bits or more that loads under one condition has a clock gate
(``sg13g2_slgcp_1``) of its own and loads without a hold multiplexer. The
block has 88 clock gates, the five unit gates of release 1.0 and 83 new ones,
and 4,266 of its 5,550 registers sit behind at least one of them. The
groups, their enables and their idle cycles are listed in *Contrail-BHT
specification* (Clock gating). Some structure that the function does not need
was cut at the same time, mainly in the complex multiplier, the correlator
array, the differential combiner and the predictor (record *Clock gating of
the holding registers*).

Synthesis now gives 34,474 logic cells and 5,550 registers (release 1.0:
39,931 and 5,619). The ports, their names, edges and layers are unchanged, and
so is the protocol at every port. The testbench measures the same latencies as
on release 1.0 (see Figures for the top). Release 1.1 also adds 270 spare
cells (see Spare cells).

For the chip, release 1.1 changes the outline, the position of the side pins,
the Liberty arcs at most ports, the clock insertion delay and the power. Each
is given below against release 1.0.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run 15
     - release 1.1, run 17
   * - die (um)
     - 1,852.32 x 1,236.06
     - 1,812.48 x 1,209.60
   * - core (um)
     - 1,842.72 x 1,228.50
     - 1,802.88 x 1,202.04
   * - die area (mm2)
     - 2.290
     - 2.192
   * - placed cells, without fill cells
     - 47,759
     - 43,053
   * - cell area (um2)
     - 759,092
     - 715,235
   * - utilization of the core
     - 58.5%
     - 59.1%

The core keeps its aspect ratio of 1.5, and the SRAM macros keep their area of
565,255 um2. On run 17 the soft-bit corridor is 120 um wide from
x = 1,644.00 um.

Pin positions
~~~~~~~~~~~~~

We compared the PINS sections of the two final DEFs. Every pin keeps its edge,
layer and order.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - release 1.0
     - release 1.1
   * - west (x = 0)
     - 77
     - y from 462.42 to 590.10 um
     - y from 449.40 to 577.08 um
   * - east
     - 156
     - x = 1,852.32, y from 396.06 to 656.46 um
     - x = 1,812.48, y from 383.04 to 643.44 um
   * - south (y = 0)
     - 196
     - x = 1657.44 + 0.48 i um
     - unchanged
   * - north
     - 196
     - y = 1,236.06, x = 1657.44 + 0.48 i um
     - y = 1,209.60, x unchanged

Every west and east pin moved 13.02 um south, so the spacing of the pins on
those edges is as before. The soft-bit pins keep their x positions, and the
north ones move down with the north edge. The TopMetal1 supply straps keep their x positions
(VDD at x = 79.8 + 100 k um, VSS at x = 29.8 + 100 k um, centres). The
narrower die has 19 VDD straps and 18 VSS straps, because the VSS strap at
x = 1,829.8 um of release 1.0 is gone.

Liberty arcs
~~~~~~~~~~~~

We read the two releases' Liberty views at the conditions of the views check
(see Liberty views against the flat block): the clock edge at ``clk`` at time
zero, inputs with no driver and 20 fF on every output. Setup and hold are the
larger of the rising and falling values. Clock-to-output is read from the
late arc for the latest value and from the early arc for the earliest. The
table gives the worst port of each group, in ns, and the largest change at
any one port of the group, in ps. Our reading of the 1.1 views agrees with
the timing of the same ports in the views check within 0.3 ps.

.. list-table::
   :header-rows: 1

   * - port group and arc
     - slow, 1.0
     - slow, 1.1
     - fast, 1.0
     - fast, 1.1
     - largest change at a port, slow (ps)
     - largest change at a port, fast (ps)
   * - ``smp_in_``, setup
     - 1.729
     - 1.722
     - 0.693
     - 0.736
     - -226
     - -69
   * - ``smp_in_``, hold
     - 0.970
     - 1.161
     - 0.416
     - 0.465
     - +258
     - +74
   * - ``cfg_`` inputs, setup
     - 0.988
     - 0.697
     - 0.343
     - 0.282
     - +608
     - +230
   * - ``cfg_`` inputs, hold
     - 0.882
     - 1.166
     - 0.377
     - 0.477
     - +408
     - +134
   * - ``rec_tready``, setup
     - 1.355
     - 0.906
     - 0.441
     - 0.257
     - -449
     - -183
   * - ``rec_tready``, hold
     - 0.706
     - 0.792
     - 0.315
     - 0.338
     - +86
     - +24
   * - ``sb_in``, setup
     - 0.214
     - -0.194
     - -0.026
     - -0.171
     - -1,076
     - -337
   * - ``sb_in``, hold
     - 1.066
     - 1.268
     - 0.440
     - 0.504
     - +928
     - +280
   * - ``scan_in``, setup
     - 0.009
     - -0.220
     - -0.081
     - -0.153
     - -315
     - -84
   * - ``scan_in``, hold
     - 0.764
     - 0.988
     - 0.357
     - 0.415
     - +326
     - +94
   * - ``rst_n``, recovery
     - -0.742
     - 0.218
     - -0.329
     - 0.061
     - +960
     - +390
   * - ``cfg_tready``, clock-to-output, latest
     - 2.353
     - 2.691
     - 0.940
     - 1.024
     - +339
     - +84
   * - ``cfg_tready``, clock-to-output, earliest
     - 2.278
     - 2.599
     - 0.914
     - 0.992
     - +321
     - +78
   * - ``smp_out_``, clock-to-output, latest
     - 2.121
     - 2.683
     - 0.859
     - 1.046
     - +708
     - +233
   * - ``smp_out_``, clock-to-output, earliest
     - 1.885
     - 2.402
     - 0.778
     - 0.950
     - +643
     - +213
   * - ``rec_`` outputs, clock-to-output, latest
     - 2.579
     - 3.083
     - 1.016
     - 1.188
     - +770
     - +239
   * - ``rec_`` outputs, clock-to-output, earliest
     - 1.944
     - 2.099
     - 0.812
     - 0.868
     - +759
     - +242
   * - ``sb_out``, clock-to-output, latest
     - 2.570
     - 3.200
     - 1.007
     - 1.203
     - +915
     - +293
   * - ``sb_out``, clock-to-output, earliest
     - 1.888
     - 2.085
     - 0.781
     - 0.843
     - +827
     - +265
   * - ``scan_out``, clock-to-output, latest
     - 3.478
     - 3.961
     - 1.323
     - 1.482
     - -559
     - -172
   * - ``scan_out``, clock-to-output, earliest
     - 2.490
     - 2.392
     - 0.993
     - 0.938
     - +462
     - +144
   * - ``clk``, clock tree path, late
     - 1.366
     - 1.647
     - 0.607
     - 0.683
     - +281
     - +76

Most of the change comes from the clock. The views' clock tree path grew by
281 ps at the slow corner and 76 ps at the fast one, and the mean clock arrival
at the registers by 218 to 235 ps and 55 to 68 ps, by sign-off and by our
timing (see Clock and reset). A later clock
moves every clock-to-output later, every setup down and every hold up. If the
chip delivers its clock to ``clk`` earlier by the growth of the mean arrival,
as Clock and reset asks, most of the shift cancels.

The rest varies by port. The largest changes are at ``sb_in[44]`` (setup
1,076 ps lower and hold 928 ps higher at the slow corner), ``sb_out[66]`` and
``rec_tvalid``. The chip's timer must therefore time the top again with the
release 1.1 views. No port's budget in the specification changed, and every
port meets it (see Timing at the ports).

Clock, timing and power
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run 15
     - release 1.1, run 17
   * - mean clock arrival, slow corner, sign-off (ns)
     - 1.372
     - 1.590
   * - mean clock arrival, fast corner, sign-off (ns)
     - 0.614
     - 0.669
   * - clock skew, sign-off, largest over the corners (ns)
     - 0.119
     - 0.231
   * - clock skew, ours, slow corner (ns)
     - 0.095
     - 0.201
   * - worst setup slack, ``func``, sign-off (ns)
     - 0.322
     - 0.357
   * - worst hold slack, ``func``, sign-off (ns)
     - 0.042
     - 0.065
   * - worst setup slack, ``func``, ours with fill, slow corner (ns)
     - 0.155
     - 0.142
   * - worst hold slack, ``func``, ours with fill, fast corner (ns)
     - 0.068
     - 0.094
   * - NCO loop setup slack, ours, slow corner (ns)
     - 0.568
     - 0.323
   * - power on the workload, sign-off (mW)
     - 32.29
     - 25.30

The skew doubled because the tree builder must balance the 88 gated branches
against the rest of the tree. It balances their means well. On run 17 the
mean late arrival at the slow corner of the 1,320 flip-flops behind no gate
(the 36 spares included), the 1,740 behind one gate and the 2,526 behind two
gates agree within 5 ps,
but the spread of the arrivals is twice that of release 1.0.

Power fell by 7.0 mW by sign-off, mostly in the sequential cells and the
clock tree (see Figures for the top).

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/flow/views``. None of them is kept under version control.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``contrail_bht.gds``
     - layout, kit cells and SRAM macros merged, with the metal, Activ and GatPoly fill
   * - ``contrail_bht.lef``
     - abstract: outline, 627 pins, supply pins VDD and VSS on TopMetal1, obstructions
   * - ``contrail_bht.v``
     - final netlist, with the scan chains, the clock gates, the clock tree and the spare cells
   * - ``contrail_bht_slow.spef``, ``contrail_bht_fast.spef``
     - parasitics of the filled layout, slow and fast corner
   * - ``contrail_bht_slow.lib``, ``contrail_bht_fast.lib``
     - timing views of mode ``func`` at 1.08 V 125 C and 1.32 V -40 C
   * - ``contrail_bht_shift_slow.lib``, ``contrail_bht_shift_fast.lib``
     - timing views of mode ``shift`` at the same corners
   * - ``contrail_bht_func_slow.sdc``, ``contrail_bht_func_fast.sdc``
     - plain constraints of mode ``func`` at each corner, every port delay a number against ``clk``
   * - ``contrail_bht_shift_slow.sdc``, ``contrail_bht_shift_fast.sdc``
     - plain constraints of mode ``shift`` at each corner
   * - ``sb_pin_order.csv``
     - the soft-bit bus pin order: bit, x position, south and north pin, layer

Each Liberty view holds one mode at one corner and is written in a session of
its own, from that mode's constraints without a driving cell, so that the fast
view keeps its own clock-to-output times. Every view describes the same cell,
``contrail_bht``, and its library is named like its file (for example
``contrail_bht_shift_fast``). The chip's timer should load the view of the mode
and corner that it times. The func views keep the names of releases 1.0 and
1.1.

Mode ``capture`` (see Test) is timed by our timing only, and no view holds it.

Outline and pins
----------------

The die is 1,812.48 x 1,209.60 um with the core 1,802.88 x 1,202.04 um inside
it. Samples in, configuration, clock, reset and scan pins are on the west edge
on Metal3. Samples out and records are on the east edge on Metal3. ``sb_in`` is
on the south edge and ``sb_out`` on the north edge, both on Metal4, in the
decoder's bit order with bit 0 westmost. Bit ``i`` of both sits at the same x,
``1657.44 + 0.48 i`` um, inside the 120 um soft-bit corridor, so the bus can
run straight across the block. The corridor holds no macro.

The pins of the final layout of run 17, by edge and layer:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - Metal3
     - 77
     - ``smp_in_tdata[19:0]``, ``smp_in_tuser``, ``smp_in_tvalid``,
       ``cfg_tdata[31:0]``, ``cfg_tlast``, ``cfg_tvalid``, ``cfg_tready``,
       ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
   * - east
     - Metal3
     - 156
     - ``smp_out_tdata[23:0]``, ``smp_out_tuser``, ``smp_out_tvalid``,
       ``rec_tdata[127:0]``, ``rec_tvalid``, ``rec_tready``
   * - south
     - Metal4
     - 196
     - ``sb_in[195:0]``
   * - north
     - Metal4
     - 196
     - ``sb_out[195:0]``
   * - die
     - TopMetal1
     - 2
     - ``VDD``, ``VSS`` (the north-south straps)

The soft-bit pin order is written by the pin stage of the flow (flow/pins.tcl)
as ``sb_pin_order.csv`` and delivered with the views.

Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1
straps, running north-south every 100 um. The chip is expected to cross them
with TopMetal2 straps running east-west every 100 um in VDD and VSS pairs, the
first pair's middle 50 um above the die's south edge. Each line is 10 um wide
and 6 um from its partner, with VDD to the south. The block's drop analysis
feeds the grid only at the middles of those lines where they cross the
TopMetal1 straps. The block draws no TopMetal2.

Because the lines are wider than 5 um and run side by side across the die,
the kit's rule TM2.bR asks for 5 um between them. ``make check-topmetal2``
draws the pairs over the final GDS and measures the closest wide lines. On
run 17 they are 6.00 um apart over a 2,012.5 um run. A pair geometry with a
2 um gap is its bad input and fails.

The LEF abstract gives the antenna figures of each signal pin: the metal and
cut areas inside the block behind the pin, the diffusion area on its net and,
for inputs, the gate area and the largest ratios. Every input pin, ``clk``
included, has an antenna diode beside the first cell it drives, so a long wire
of the chip's into a pin is protected inside the block. Every output pin is
driven by a buffer inside the block, whose drain protects the chip's gates on
that net. In the final netlist of run 17 each output pin's net holds only its
buffer and the pin, the eight ``scan_out`` pins included.

Clock and reset
---------------

``clk`` is the only clock. The port budgets count from the mean clock arrival
at the block's registers, so the chip should deliver its clock to ``clk``
earlier than to the top's registers by the block's insertion delay. In other
words, the latency at ``clk`` should be the latency of the top's registers
less the mean arrival below, about 1.6 ns at the slow corner and 0.65 ns at
the fast one. Changes from release 1.0 gives the growth since release 1.0.
The delivered constraints and Liberty views carry the exact arrivals (see
Constraints for the chip), so the chip's timer can check the choice.

.. list-table::
   :header-rows: 1

   * - mean clock arrival at the registers, run 17 (ns)
     - slow corner
     - typical corner
     - fast corner
   * - sign-off, without fill
     - 1.590
     - 1.004
     - 0.669
   * - our timing, with fill
     - 1.601
     -
     - 0.646

The two rows come from different extractions, and our timing takes the mean
over the middle of each register's early and late arrival. On run 15 fill
added 36 ps to the mean arrival at the slow corner (see Timing with fill). We
did not measure this again on run 17.

Every clock gate is an ``sg13g2_slgcp_1``. At placement on run 17 each gate
stood within 14.9 um of the centroid of its loads. The gates add no clock to
the constraints. Our timing checks each gate's enable and the hold between
gated and ungated registers (see Figures for the top).

``rst_n`` is asynchronous and is synchronized inside the block. It must be
held low for at least 4 cycles.

Timing at the ports
-------------------

The block meets the specification's port budgets in mode ``func``: inputs
3.2 ns (samples), 2.9 ns (configuration), 3.6 ns (``rec_tready``) and 3.9 ns
(``sb_in``), outputs 3.6 ns, all against 7.14 ns, with inputs driven by
``sg13g2_buf_4`` and outputs loaded with 20 fF. In mode ``shift`` every port
has 8 ns against 20 ns. Every port has a buffer inside the block. On run 17
these budgets are met at both corners, by sign-off and by our timing with
fill (see Figures for the top).

Constraints for the chip
------------------------

The block's own constraints source the sign-off command's SDC procedures and
place every port budget at the clock arrival of the register nearest the mean
(the reference register, named by ``-reference_pin``), so that the budgets
follow the clock tree. The chip's timer can read neither. ``make views``
therefore times each mode at each corner on the filled layout and writes its
constraints out again as plain SDC. The files hold the clock, its uncertainty,
the derates, the case analysis, the transition limits, drivers and loads, the
port delays and the reset exceptions, each exception and constant with its
reason. They source no file and name no path.

Since the constraints hold a data limit of 1.75 ns (the specification's
transition limits), the Liberty views written from them give each input the
slew that the limit leaves at its pin. Written by ``make views`` on release
1.2's layout, they give 1.697 to 1.750 ns at the slow corner and 1.708 to
1.750 ns at the fast one, where release 1.1's own views gave about 2.5 ns.
The views give ``clk`` such a figure as well, since the view writer does not
carry the clock limit to the port. The chip must still deliver the clock at
``clk`` within the clock limit of 0.23 ns, which our timing holds from the
port on.

Every port delay counts from the clock edge at ``clk``:

* an input delay holds the reference register's late clock arrival in
  ``-max`` and its early arrival in ``-min``
* an output delay is taken back from the flow's required time, so it also
  gives back the clock path that the launching register shares with the
  reference register, which the flow credits

On run 17 these figures are:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register
     - late arrival (ns)
     - early arrival (ns)
     - output credit (ps)
   * - slow
     - ``u_differential_combiner.difference_write_data[26]``
     - 1.681
     - 1.521
     - 42.8 to 124.9, in four groups of outputs
   * - fast
     - ``u_predictor.dwell_words[2]``
     - 0.679
     - 0.614
     - 17.0 to 37.5, in three groups of outputs

Because these arrivals differ by corner, each corner has its own file, to be
read with that corner's Liberty and parasitics.

The session's ``write_sdc`` serves only as the list of what was read. It
writes the derates without a delay type, which other timers take as a derate
of the timing checks too, so the files name ``-cell_delay -net_delay`` as the
constraints do. It also drops every comment and writes each port on a line
of its own (about 1,900 lines in mode ``func``). The files copy the reasons
from the constraints and list ports by bus.

``make check-view-constraints`` reads each delivered SDC in a fresh session on
the delivered netlist and parasitics with the kit's Liberty. Worst setup and
hold must match the flow's timing, and the setup and hold slack of every port
at both edges must match the flow's own session, within 1 ps. The flow's
figures here are our timing of the filled layout of run 17:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup, flow (ns)
     - worst setup, delivered SDC (ns)
     - worst hold, flow (ns)
     - worst hold, delivered SDC (ns)
     - largest port slack difference (ps)
   * - func
     - slow
     - 0.142
     - 0.142
     - 0.328
     - 0.328
     - under 0.1
   * - func
     - fast
     - 2.314
     - 2.314
     - 0.094
     - 0.094
     - under 0.1
   * - shift
     - slow
     - 8.383
     - 8.383
     - 0.332
     - 0.332
     - under 0.1
   * - shift
     - fast
     - 10.374
     - 10.374
     - 0.094
     - 0.094
     - under 0.1

The flow's figures are rounded to 1 ps in its timing summary. They are not the
sign-off figures of Figures for the top, because sign-off extracts the
parasitics afresh and without fill. With ``set_propagated_clock`` taken out of
the func slow file (the bad input in tests/cases), worst setup reads
-1.235 ns and the check fails.

Liberty views against the flat block
------------------------------------

``make check-view-liberty`` times the block at its ports twice for each of
the four views, one session each: flat, from the delivered netlist and
parasitics, and through the view, on a top that holds the block as one
instance. Both sessions see the chip's clock edge reach ``clk`` at time zero
with the mode's period (7.14 ns in ``func``, 20 ns in ``shift``), inputs with
no driver, 20 fF on every output, zero port delays against ``clk`` and no
uncertainty. The chip's own clock latency at ``clk`` (see Clock and reset)
moves launch and capture alike and drops out of every figure. Setup and hold
of an input are read from its slack and clock-to-output from the output's
arrival, rising and falling each.

The flat block is held in the view's mode by the case analysis of that mode's
constraints: ``scan_en`` and ``scan_mode`` low in ``func``, and ``scan_mode``
and ``rst_n`` high in ``shift``. The view gets no case analysis,
because it must carry its mode in its own arcs. A port that the mode leaves
untimed must therefore have no arc in the view.

The views carry the block's derates in their setup, hold and clock tree arcs
but give clock-to-output at nominal delay, with the early arcs within 3 ps of
the late ones (2.3 ps at most on run 17). The chip's cell-delay derate of 5%
early and late, as the block's constraints set it, must therefore cover the
block instance too. It changes only the delay arcs of the views. The check
applies it to the views, and fails on a difference over 5 ps, on a port that
has timing on one side only, or on a port that it cannot read.

The flat side reads the delivered parasitics, so both sides include fill.
Largest difference between the func views and the flat block, in ps, on run
17:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
     - clock-to-output, slow
     - clock-to-output, fast
     - clock-to-output without the derate, slow
     - clock-to-output without the derate, fast
   * - ``smp_in_``
     - 22
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     -
     -
     -
     -
   * - ``cfg_``
     - 35
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 0.4
     - 0.5
     - 134.5
     - 51.1
   * - ``smp_out_``
     - 26
     -
     -
     -
     -
     - 0.8
     - 0.7
     - 134.6
     - 52.3
   * - ``rec_``
     - 130
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 2.1
     - 0.9
     - 154.0
     - 59.3
   * - ``sb_in``
     - 196
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     -
     -
     -
     -
   * - ``sb_out``
     - 196
     -
     -
     -
     -
     - 2.1
     - 0.9
     - 160.0
     - 60.1
   * - ``scan_``
     - 18
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 1.6
     - 0.8
     - 198.0
     - 74.1
   * - ``rst_n``
     - 1
     - under 0.1
     - under 0.1
     - no arc in the view
     - no arc in the view
     -
     -
     -
     -

Notes on the table:

* Clock-to-output is the larger of the late and early differences of a
  group.
* Without the derate, the late clock-to-output of each view is about 5%
  shorter than the flat block's and the early one about 5% longer. On 2.1 to
  4.0 ns at the slow corner the largest difference of a group lies between
  134.5 and 198.0 ps, and on 0.8 to 1.5 ns at the fast corner between 51.1 and
  74.1 ps. It would hide that much setup and hold at the chip's registers.
* With the derate, what remains is at most 2.1 ps. It lies in the views' own
  table values and in the linear interpolation of their load tables at
  20 fF.
* The view of ``rst_n`` has its recovery arc, which matches the flat block,
  and no removal arc, because the constraints set the hold of ``rst_n``
  false. The flat block needs ``rst_n`` to rise no earlier than 0.314 ns
  after the clock edge at the slow corner and 0.148 ns at the fast one.
  Release is resynchronized inside the block, so the chip need not time it.
* ``scan_en`` and ``scan_mode`` are held low in ``func`` and have no timing on
  either side, so the func views have no arc for them. The shift views carry
  the arcs of ``scan_en`` (Scan enable).

Largest difference between the shift views and the flat block in ``shift``,
in ps, on run 17, with the chip's derate:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
     - clock-to-output, slow
     - clock-to-output, fast
   * - ``smp_in_``
     - 22
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     -
     -
   * - ``cfg_``
     - 35
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 0.4
     - 0.5
   * - ``smp_out_``
     - 26
     -
     -
     -
     -
     - 0.8
     - 0.7
   * - ``rec_``
     - 130
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 2.1
     - 0.9
   * - ``sb_in``
     - 196
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     -
     -
   * - ``sb_out``
     - 196
     -
     -
     -
     -
     - 2.0
     - 0.9
   * - ``scan_``
     - 18
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 1.6
     - 0.8
   * - ``rst_n``
     - 1
     - held high
     - held high
     - held high
     - held high
     -
     -

``scan_mode`` and ``rst_n`` are held high in ``shift`` and have no timing on
either side. Without the derate, each group's largest clock-to-output
difference is that of the func views within 0.1 ps. Run 17's shift
constraints still held ``scan_en`` high, so its ``scan_`` row leaves
``scan_en`` out. Mode ``shift`` now times it (Scan enable), and the check
compares its setup and hold in the shift views with the flat block like
those of any input. On the layout rebuilt by ``make`` from commit dc541f1
they agree within 0.1 ps at both corners.

Each mode has a bad input in tests/cases, a copy of one of its views with
one arc changed at the table's first point. Both fail the check:

.. list-table::
   :header-rows: 1

   * - bad input
     - view
     - change
     - result on run 17
   * - ``view_liberty_arc.sed``
     - ``contrail_bht_slow.lib``
     - setup of ``sb_in[5]`` set to 1 ns
     - fails by 1,929.0 ps at ``sb_in[5]``
   * - ``view_liberty_shift_arc.sed``
     - ``contrail_bht_shift_fast.lib``
     - hold of ``scan_in[3]`` set to 0
     - fails by 329.1 ps at ``scan_in[3]``

A third bad input, ``view_liberty_shift_scan_enable.sed``, takes the setup
and hold arcs of ``scan_en`` out of ``contrail_bht_shift_slow.lib``, which
gives the shift view as it was written while the mode held ``scan_en``. It
is newer than run 17. On the layout rebuilt from commit dc541f1 it fails with
``shift_slow scan_en setup rise: no timing in the view``.

Shift views against the func views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift views differ little from the func views. The kit's scan flip-flop
(``sg13g2_sdfrbpq_1``) has its setup and hold arcs at ``D`` and at ``SCD``
without a condition on ``SCE``, so the timer checks both inputs in either
mode. Only the flip-flop's clock-to-Q arcs depend on ``SCE``. Both modes
therefore time the same paths, and ``shift`` times those from ``scan_en`` as
well. Like the flat block in ``shift``, the shift
views give setup and hold at every data input and the functional paths'
minimum period (6.998 ns at the slow corner and 2.914 ns at the fast one),
which does not bind at 20 ns.

We timed each func view in place of the shift view of its corner, and each
shift view in place of the func one, under the check's conditions. This was
run by hand on run 17 and is not part of ``make check-views``. At the ports
the two views of a corner differ by at most 0.8 ps at the slow corner and
0.5 ps at the fast one (setup of ``rec_tready`` at both), and in one arc. The
func views hold the recovery arc of ``rst_n``, which ``shift`` holds high, so
the shift views have none. Every swap failed the check on ``rst_n`` alone,
for example ``shift_slow rst_n setup rise: no timing in the flat netlist``.

We ran the swaps again by hand on the layout rebuilt from commit dc541f1,
after mode ``shift`` had stopped holding ``scan_en``. Every swap now failed
on ``scan_en`` as well as on ``rst_n``, because the func views have no arc
for it (``shift_slow scan_en setup rise: no timing in the view``). At the
other ports the two views of a corner differed by up to 11.1 ps at the slow
corner and 3.9 ps at the fast one, both at the setup of ``rec_tready``
(into a clock gate's enable at the slow corner). That difference comes from
``scan_mode`` and ``rst_n``, whose constants in ``shift`` hold every clear
released and so change a transition on the path, and not from ``scan_en``.

Two things follow:

* A chip that times shift with the func views misses the setup and hold of
  ``scan_en`` and gets a recovery check at ``rst_n`` that mode ``shift`` does
  not ask for.
* The check tells the two modes' views apart by ``scan_en`` and ``rst_n``. A
  view written in ``func`` with ``rst_n`` held high would still fail as a
  shift view at ``scan_en``, which ``func`` holds low. We did not run that
  case.

Figures for the top
-------------------

Timing on run 17, in ns. Sign-off is without fill and ours is with fill.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - worst setup slack, ``func``, sign-off
     - 0.357
     - 2.309
   * - worst setup slack, ``func``, ours
     - 0.142
     - 2.314
   * - worst hold slack, ``func``, sign-off
     - 0.271
     - 0.065
   * - worst hold slack, ``func``, ours
     - 0.328
     - 0.094
   * - worst setup slack, ``shift``, sign-off
     - 8.417
     - 10.369
   * - worst setup slack, ``shift``, ours
     - 8.383
     - 10.374
   * - worst hold slack, ``shift``, sign-off
     - 0.271
     - 0.065
   * - worst hold slack, ``shift``, ours
     - 0.332
     - 0.094
   * - NCO loop setup slack, ours
     - 0.323
     - 2.314
   * - NCO loop hold slack, ours
     - 0.395
     - 0.137
   * - clock gate enable setup slack, ours
     - 0.142
     - 2.373
   * - clock gate enable hold slack, ours
     - 0.890
     - 0.313
   * - hold between registers behind different gates or none, smallest, ours
     - 0.343
     - 0.094
   * - clock skew, ours (spread of the late arrivals)
     - 0.201
     - 0.111
   * - port registers against the mean arrival, largest, sign-off
     - 0.069
     - 0.055
   * - port registers against the mean arrival, largest, ours
     - 0.067
     - 0.044

Our worst setup path ends at the enable of the peak search's clock gate
(``u_peak_search.u_peak_gate``), from ``u_differential_combiner``. Sign-off's
worst setup path runs from ``smp_in_tvalid`` into the NCO phase accumulator,
the one-cycle loop that the specification names as the design's timing risk.
At the fast corner our smallest hold margin, 0.094 ns, is on a scan path from
``u_predictor.gain_capture[32]`` into ``u_history_port``. The smallest at a
port is 0.095 ns at ``sb_in[69]``, with the specification's minimum input
delay of 0.

Sign-off's clock skew, the spread of the arrivals at all 5,594 clock pins
(SRAM pins included), is 0.231 ns at its largest over the corners. Its port
skew is at most 0.069 ns (at the slow corner), against its limit of 0.5 ns in
``func``. Its clock slew is at most 74.1 ps at the typical corner, against
150 ps.

On run 17 the testbench measured on the final netlist a pilot correction
latency of 17 cycles against the specification's bound of 21, and a
pass-through latency of exactly 2 cycles, in each of the four workload runs.

Power on the workload at the typical corner, run 17, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - sign-off, release 1.0 (run 15)
     - sign-off, release 1.1 (run 17)
     - ours with fill, release 1.1 (run 17)
   * - sequential cells
     - 19.34
     - 14.36
     - 9.88
   * - clock tree
     - 7.04
     - 5.45
     - 5.59
   * - combinational cells
     - 4.22
     - 3.80
     - 3.91
   * - SRAM macros
     - 1.69
     - 1.69
     - 1.69
   * - total
     - 32.29
     - 25.30
     - 21.08

By sign-off, 18.22 mW of the release 1.1 total is internal, 7.07 mW switching
and 0.01 mW leakage. Our figure comes from ``make power-fill``, which
simulates the workload on the final netlist and reads its activity with our
extraction of the filled layout. Of it 13.62 mW is internal, 7.45 mW switching
and 0.01 mW leakage. In both, the activity comes from a simulation without
cell delays, so glitch power is left out.

Our switching power is 0.38 mW above sign-off's, in the direction that fill
moves it. Our sequential power is 4.48 mW below sign-off's because the
sign-off command adds each flip-flop pin's internal power table without a
state in full on top of its state tables. In the kit's Liberty that table is
the default for states that no other table covers, so sign-off counts the
clock energy of every flip-flop about twice (run record *Power with fill
against sign-off*). The block's workload power for the chip's budget is
therefore 21.08 mW, and sign-off's 25.30 mW is a bound above it.

The static drop from sign-off on run 17 is 0.069% on VDD (0.83 mV, at
``clkbuf_5_3_0_clk``) and 0.083% on VSS (0.99 mV). The analysis feeds the grid
with ideal supplies at 218 points on VDD and 216 on VSS, where the chip's
TopMetal2 lines cross the block's straps (see Outline and pins). This leaves
nearly all of sign-off's limit of 3% per rail to the chip's grid.

Metal fill
----------

The block is filled on every layer it owns (Activ, GatPoly, Metal1 to
TopMetal1), so the chip's DRC can pass over it unchanged. TopMetal2 is the
chip's layer and the block draws nothing on it, fill included. The chip's fill
step should take the block's outline as a keep-out on every other layer.

Fill is added after routing by two steps of the flow, ``make fill`` and the
GDS step:

* ``make fill`` runs ``density_fill`` on the final database and writes the
  result as ``fill.odb`` and ``fill.def``, with the platform's fill rules less
  TopMetal2. On Metal1 to Metal5 we use the kit's own spacing of 0.42 um to
  wires and to other fill (MFil.b, MFil.c) with shapes of 5 x 2, 2 x 1 and
  1 x 1 um, because the platform's 1.0 um to wires and 1.2 um between shapes
  left Metal2 and Metal3 near 30% in the fill trial on run 10's layout.
  TopMetal1 keeps the platform's 10 x 5 um shapes, 3 um apart and 4.9 um from
  the straps. Metal fill stays inside the core, at least 3.78 um from the die
  edge.
* The same step then takes fill off the clock wires. Every fill shape on the
  layer above or below a clock wire that overlaps it is removed, and so is
  every shape on the wire's own layer within 0.45 um of it, because fill there
  slowed the long trunks of the tree and raised the skew.
* The GDS step copies the remaining metal fill into the top cell as plain
  rectangles and then draws Activ and GatPoly fill outside every cell and
  macro outline, at least 1.1 um inside the die edge. Activ tiles are 4.6 um
  square and 1.0 um apart, GatPoly tiles 5.0 x 1.4 um and 1.0 um apart. Both
  keep the kit's AFil and GFil spacings to the front-end layers, and GatPoly
  fill also keeps 1.1 um from Activ fill.

All fill is on the kit's filler datatype (22), and nothing is drawn over a
cell. The stage settings are in the FILL part of the flow settings. Our
extraction reads ``fill.odb``, so the delivered parasitics, the Liberty views,
the plain constraints and our timing all include fill. A DEF whose fill holds
a polygon (the bad input in tests/cases) must fail the GDS step's reader,
which ``make check-fill`` shows.

The fill of run 17 is listed below, from the fill step's report and the GDS
step's log. The clock keep-out removed 49,012 of the 533,035 metal shapes
that ``density_fill`` drew.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - area (um2)
   * - Activ
     - 3,410
     - 72,156
   * - GatPoly
     - 1,090
     - 7,630
   * - Metal1
     - 50,350
     - 329,938
   * - Metal2
     - 100,343
     - 444,047
   * - Metal3
     - 81,358
     - 391,582
   * - Metal4
     - 92,836
     - 591,770
   * - Metal5
     - 148,361
     - 872,202
   * - TopMetal1
     - 10,775
     - 538,750

Densities
~~~~~~~~~

The kit's density deck on the GDS of run 17, before fill (the merged GDS)
and as delivered:

.. list-table::
   :header-rows: 1

   * - layer
     - without fill
     - with fill
     - kit's rule
   * - Activ
     - 33.15%
     - 36.44%
     - 35% to 55% (AFil.g, AFil.g1)
   * - GatPoly
     - 21.62%
     - 21.97%
     - at least 15% (GFil.g)
   * - Metal1
     - 27.89%
     - 42.93%
     - 35% to 60% (M1.j, M1.k)
   * - Metal2
     - 16.27%
     - 36.52%
     - 35% to 60% (Mn.j, Mn.k)
   * - Metal3
     - 18.90%
     - 36.76%
     - 35% to 60%
   * - Metal4
     - 16.67%
     - 43.67%
     - 35% to 60%
   * - Metal5
     - 13.17%
     - 52.95%
     - 35% to 60%
   * - TopMetal1
     - 7.95%
     - 32.53%
     - 25% to 70% (TM1.c, TM1.d)
   * - TopMetal2
     - 0.00%
     - 0.00%
     - the chip's layer (TM2.c asks for 25%)

With fill, the only marker left is TM2.c, which belongs to the chip's layer.
Without fill, the deck also marks the window rules of Metal2 to Metal5
(M2Fil.h to M5Fil.h, 12 markers each) and the global rules of every layer
but GatPoly. Every layer of the block reaches its density inside the block.

The margins are small on three layers. Activ is 1.44 percentage points above
its minimum, Metal2 1.52 and Metal3 1.76. Activ fill can go only where no cell
or macro lies, and the clock keep-out takes metal fill away along every clock
wire. A change that adds clock wire or cells could therefore bring one of
these layers under its minimum, and ``make density`` must be run again on any
new layout.

``make density`` runs the kit's density deck on the final GDS and fails on a
layer of the block out of its range or on any marker but those of TopMetal2
(TM2.c, Slt.i_TM2), which it lists. On run 17 it passed on the final GDS and
failed on the GDS before fill, as it must. The sign-off command leaves the
density rules off, because TM2.c fails on the block alone. Its DRC and LVS
ran on the filled GDS of run 17 and passed. We ran the sign-off command's DRC
with the density rules on only in the fill trial on run 10's layout, where it
found no marker but TM2.c. ``make check-topmetal2`` and ``make antenna-strict``
also pass on the filled GDS of run 17.

Timing with fill
~~~~~~~~~~~~~~~~

Our extraction sees the fill in the database. The sign-off command's
extraction does not see it, since it reads the routed DEF, which holds no
fill. Its slack is therefore that of the block without fill. To measure what
fill costs, we extracted run 15's final database without fill, with the same
extraction and corner scaling as the flow, and timed it with the flow's timing
script at both corners in both modes. On the nominal parasitics the total net
capacitance rose with fill from 400.6 to 434.9 pF (8.6%), by 5.4% on the
median net and 14.9% at the 90th percentile. We did not repeat this on run
17, so the table below is of run 15 (release 1.0).

.. list-table::
   :header-rows: 1

   * - mode
     - figure (ns), our timing on run 15
     - without fill
     - with fill
   * - ``func``
     - worst setup, slow corner
     - 0.250
     - 0.155
   * - ``func``
     - worst hold, fast corner
     - 0.069
     - 0.068
   * - ``func``
     - NCO loop setup, slow corner
     - 0.594
     - 0.568
   * - ``func``
     - mean clock arrival, slow corner
     - 1.330
     - 1.366
   * - ``func``
     - clock skew (late arrivals), slow corner
     - 0.080
     - 0.095
   * - ``shift``
     - worst setup, slow corner
     - 8.654
     - 8.628
   * - ``shift``
     - worst hold, fast corner
     - 0.069
     - 0.068

On run 15 fill cost 95 ps of setup and added 15 ps of skew at the slow corner.
On run 17 no slew, capacitance or fanout limit is broken with fill at either
corner. The unfilled extraction was run by hand and is not part of the flow,
so ``make timing`` does not reproduce its column. On run 17 sign-off's worst
setup at the slow corner is 0.357 ns against our 0.142 ns, but the two come
from different extractions, and their difference is not a measure of fill.

Test
----

Scan has 8 chains of 693 or 694 flip-flops from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and ``scan_mode`` high at up to
50 MHz. ``scan_mode`` hands ``rst_n`` to every reset directly. The SRAMs are
disabled while ``scan_en`` is high and their BIST ports are tied off, so the
chip has no memory BIST path into this block.

The test enable of each clock gate is ``scan_en``, so every gate is open in
shift and every register on a chain is clocked. In capture (``scan_en`` low)
a gate follows its enable. ``make check-test-enable`` traces the test enable
of each gate in the final netlist back to its source. On run 17 all 88 gates
take it from ``scan_en`` through buffers and inverter pairs. A netlist in
which one gate takes it from ``scan_mode`` (the bad input in tests/cases)
fails the check.

On run 17 the chain trace and the shift simulation read the final netlist,
with the clock tree, the clock gates and the repair buffers. The trace found
8 chains of 693 to 694 flip-flops, 5,548 in all, and left out the 36 spare
flip-flops, which are on no chain. The shift simulation saw every pattern bit
at its scan output after 1,452 shifts. A chain cut at one flip-flop and two
chains crossed (the bad inputs in tests/cases) failed both the trace and the
simulation.

Capture is timed in our timing as mode ``capture``: ``scan_en`` low,
``scan_mode`` high, a 20 ns clock and 8 ns port budgets. With ``scan_mode``
high, ``rst_n`` reaches every clear directly, so its release is timed by
recovery and removal against ``clk``. On run 17, with fill:

.. list-table::
   :header-rows: 1

   * - mode ``capture``, ours (ns)
     - slow corner
     - fast corner
   * - worst setup slack
     - 4.403
     - 8.910
   * - worst hold slack
     - 0.328
     - 0.094
   * - worst recovery slack
     - 4.403
     - 8.910
   * - worst removal slack
     - 1.131
     - 0.407

The sign-off command times modes ``func`` and ``shift`` only. Its equivalence
checks ran only with ``scan_en`` and ``scan_mode`` low and left the
``scan_out`` pins out.

Scan enable
~~~~~~~~~~~

Mode ``shift`` holds ``scan_mode`` and ``rst_n`` high and leaves ``scan_en``
free, so ``scan_en`` is timed like any other input against the 20 ns scan
clock. Its fall after the last shift edge and its rise after the capture
edge are checked at the scan enable (``SCE``) of every flip-flop on a chain,
at the test enable of every clock gate and, through the wrappers' enable
gates, at the enable of every SRAM (``A_MEN``, ``B_MEN``). Mode ``func``
holds it low, as before.

The chip must drive ``scan_en`` within the shift mode's input budget:

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - latest change after the edge (``-max``)
     - earliest change after the edge (``-min``)
   * - ``scan_en``
     - ``clk``, 20 ns
     - 8 ns
     - 0 ns

Like every port budget, both count from the block's mean clock arrival (see
Constraints for the chip). The chip must therefore keep ``scan_en`` steady
until the clock edge has reached the block's registers, and settle it within
8 ns after that. The plain SDC of mode ``shift`` gives both limits as input
delays against ``clk`` at each corner, and the shift views give the setup
and hold arcs of ``scan_en`` at ``clk``.

``make timing`` writes to the shift reports the number of pins of each kind
that ``scan_en`` reaches and its worst setup and hold at each kind
(``scan_enable_*``), and stops if a kind is not reached or one of its pins
has no path from ``scan_en``. The sign-off command judges the same paths in
its mode ``shift``. On the layouts of release 4.1, with fill (run 48 for
``contrail_bht``, run 47 for ``contrail_bht_512``):

.. list-table::
   :header-rows: 1

   * - from ``scan_en``, ours (ns)
     - pins
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - flip-flop scan enables, ``contrail_bht``
     - 5,671
     - 8.886
     - 10.529
     - 0.510
     - 0.197
   * - clock gate test enables, ``contrail_bht``
     - 101
     - 8.807
     - 10.495
     - 1.239
     - 0.467
   * - SRAM enables, ``contrail_bht``
     - 8
     - 8.844
     - 10.543
     - 0.693
     - 0.233
   * - flip-flop scan enables, ``contrail_bht_512``
     - 5,686
     - 9.024
     - 10.634
     - 0.459
     - 0.152
   * - clock gate test enables, ``contrail_bht_512``
     - 103
     - 8.869
     - 10.558
     - 0.958
     - 0.363
   * - SRAM enables, ``contrail_bht_512``
     - 8
     - 8.851
     - 10.623
     - 0.940
     - 0.371

The hold margin at the minimum delay of 0 ns is therefore about 0.15 ns at
the fast corner. Two side effects of the free ``scan_en`` show in mode ``shift`` as well:

* The SRAM inputs are timed in ``shift`` at 20 ns. Their checks hold only
  while the macro is enabled, so the constant had switched them off.
* Every scan flip-flop is now a register on a port path, so the sign-off
  command's clock check holds all of them to the mean arrival, not only the
  registers at the data ports.

Spare cells
-----------

Release 1.1 holds 270 spare cells and 306 tie cells for them, for later
changes in the metal layers. The placement stage adds them after global
placement and after the scan chains are stitched, so that no chain and no
synthesis count holds them.

A grid of 6 columns by 4 rows divides the core into regions of about
300.5 x 300.5 um, columns ``c0`` (west) to ``c5`` and rows ``r0`` (south) to
``r3``. A region takes one group of 15 spares if at least a third of it is
free of macros, halos, blockages and the soft-bit corridor. The 18 regions of
rows ``r0`` to ``r2`` take a group each. Row ``r3`` lies under the north macro
rows, with 6% to 7% of each region free, and takes none. Each group is placed
at the free spot nearest its region's centre, in rows of up to 40 um, and
detailed placement later moved some of its cells a little.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per region
     - in all
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 36
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 36
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 36
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 2
     - 36
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 2
     - 36
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 2
     - 36
   * - ``sdfrbpq``
     - ``sg13g2_sdfrbpq_1`` (scan flip-flop)
     - 2
     - 36
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - 18

A spare is named ``spare_cC_rR_KIND_N``, with ``N`` from 0 (for example
``spare_c3_r1_mux2_1``). Each spare has tie cells of its own,
``spare_cC_rR_KIND_N_tielow`` and, for a flip-flop, ``..._tiehigh``, on nets
``..._low`` and ``..._high``. Every gate has one ``sg13g2_tielo`` and every
flip-flop one ``sg13g2_tielo`` and one ``sg13g2_tiehi``. A change that takes
one spare therefore leaves the others' nets alone.

* Every input of a gate is tied low. Every output is left unconnected.
* The flip-flops are clocked by ``clk`` from a leaf of the clock tree, with
  ``RESET_B`` tied high (inactive) and ``D``, ``SCD`` and ``SCE`` tied low.
  They are on no scan chain, and their outputs are unconnected.
* The gates and ties are ``dont_touch``. The flip-flops are not, because the
  tree builder stops at a ``dont_touch`` sink.

Release 1.2 uses eleven of the spares, all in region ``c3_r2`` (see Changes
from release 1.1), and leaves 259.

The spare flip-flops are leaves of the clock tree, so they load it and draw
clock power like any register. Sign-off's largest clock slew on run 17, at
the typical corner, is at the clock pin of ``spare_c3_r2_sdfrbpq_1``.

We checked the counts and places in the final DEF of run 17. Each group lies
within the box below (x and y in um, lower left to upper right), at most
54.2 x 22.7 um.

.. list-table::
   :header-rows: 1

   * - row
     - ``c0``
     - ``c1``
     - ``c2``
     - ``c3``
     - ``c4``
     - ``c5``
   * - ``r2``
     - 134.9 to 174.7, 744.7 to 756.0
     - 431.0 to 480.0, 740.9 to 759.8
     - 731.5 to 780.5, 740.9 to 759.8
     - 1,031.0 to 1,080.0, 740.9 to 759.8
     - 1,334.9 to 1,380.5, 740.9 to 759.8
     - 1,591.7 to 1,644.0, 740.9 to 759.8
   * - ``r1``
     - 131.0 to 177.1, 442.3 to 461.2
     - 428.6 to 480.5, 438.5 to 461.2
     - 734.4 to 779.0, 442.3 to 457.4
     - 1,032.5 to 1,085.8, 442.3 to 461.2
     - 1,334.4 to 1,379.0, 438.5 to 461.2
     - 1,591.7 to 1,638.2, 442.3 to 464.9
   * - ``r0``
     - 132.5 to 176.2, 162.5 to 177.7
     - 428.6 to 477.6, 162.5 to 177.7
     - 731.5 to 779.0, 162.5 to 181.4
     - 1,030.1 to 1,081.4, 162.5 to 177.7
     - 1,326.7 to 1,381.0, 162.5 to 181.4
     - 1,597.0 to 1,637.3, 143.6 to 155.0

The groups of column ``c5`` stand west of the soft-bit corridor, which starts
at x = 1,644.0 um. The floorplan check on run 17 found 18 regions of 15
spares, with every input tied and every output free. A copy with one input
off its tie cell (the bad input in tests/cases) fails it.

Placement and routing for 150 MHz
=================================

Release 2.0 keeps release 1.2's outline, macro rows and pins. The history
RAMs sit in the outer north row, and every net between them and the logic
band has to cross the latitude of the inner north row. There are two ways
across: the inner row's 60 um gap, and the corridor east of the gain RAM,
which also carries the 196 soft-bit wires. At 6.667 ns the flow of commit
e5288b6 ended global routing with gcell edges over the adjusted capacity and
with two data pins over the 0.64 ns transition limit.

We rebuilt that flow in ``build/base4`` (4 threads, byte for byte the layout
of 8 threads) and compare it below with the flow of commit 591b06b in
``build/flow``. Both were built with ``make gds timing``.

Where the nets run
------------------

We counted the nets whose global routes cross the middle of the inner row
(y = 950 um) from the route guides and from the router's segments::

    build/base4   gap 77 nets, corridor side 303 nets, west edge 7
    build/flow    gap 120 nets, corridor side 274 nets, west edge 10

About 140 history nets have to cross whatever the placement: 64 write data,
8 address, 64 read bus (the read multiplexer sits in the channel, so one net
per bit) and a few controls. Moving a register from one side of the row to
the other only trades its output for its input, so the count cannot be
lowered by placement. What placement decides is which way they go. In
``build/base4`` the write registers stood by the record output, and the
write data for bits with RAM pins east of about 440 um took the corridor.

Four things filled the two ways.

* The inner gap held row pieces 30 um wide under its soft blockage, and
  every rail there took a stacked via up to the TopMetal1 straps at x 815.6
  and 829.8 um. A stack closes the vertical tracks of about 4 um, so those
  gcells offered 7 tracks instead of 17. The same stacks stand under every
  strap in the logic band, and five of the six first-route overflow edges
  of ``build/base4`` were in such strap columns (capacity 5 to 8, at x 727.2
  twice, 324.0, 475.2 and 777.6 um).
* The sb_out port buffers are not members of the north stage's region, so
  the placer stood them on the corridor's flanks (about 45 of them at the
  inner row's latitude in one trial), where each took its bit across the
  mouth twice more.
* The corridor itself runs at 15 to 17 of 17 tracks a gcell column through
  the inner row's latitude, with the soft-bit wires alone taking about 80%.
  The strip east of the corridor stays almost empty, because the router
  stops once every edge has real tracks free.
* The rec_tdata wires from their buffers to the pins ran along the east
  edge's last gcell column, which reached 28 to 31 of its 31 tracks.

In ``build/base4`` both pins over the transition limit sat on one net, a
buf_1 by the corridor's mouth driving 560 um round the gain RAM to the
channel. In our trials such nets came from two causes. Repair works on
estimates in which the nets made by the same repair session are not yet
routed, so a hold buffer or a new inverter whose net went round a macro was
estimated straight across it (one scan net from under the state RAM to the
channel took 1,630 um through the gap). Hold repair also turned buffers into
delay cells that then drove long wires. Our extraction at the slow corner
put such slews up to a quarter above the repair's estimates.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
   * - no rows in the gaps between the macros of a row, out to the halos
     - 9a6f735
   * - sb_in and sb_out port buffers in their stage regions
     - a63e15f
   * - the 72 write data and address registers held below the inner gap,
       600 um wide and 75 um deep, ordered by their RAM pins
     - 09ad4a4
   * - no cells under the TopMetal1 straps (outside the corridor) during
       global placement
     - 5a142b0
   * - west and east port buffers moved to their pins' latitude
     - 701f452
   * - repair keeps 25% of each slew limit in hand, and repairs slews once
       more on the routes of the nets it made, followed by hold repair
     - 591b06b

The registers go below the gap rather than into the channel. In the channel
they displaced capture registers and read multiplexers, which then crossed
the row twice, and the gap took 126 to 135 nets and overflowed. Left to a
region, the channel's other cells were shut out of it altogether, which gave
thousands of overflowing edges. Read word registers placed below the gap
instead cleared the corridor but filled the gap to 17 of 17 in every column.

Global route figures of the steps, from single runs to global route
(overflow after the first route and after repair):

.. list-table::
   :header-rows: 1

   * - state
     - edges over
     - where
   * - ``build/base4``
     - 6, 1
     - strap columns, corridor mouth
   * - gap rows and port buffers
     - 3, 3
     - logic band, none at the mouth
   * - and the write registers below the gap
     - 2, 2
     - strap columns at x 1279.8 and 1379.8
   * - and all straps blocked, the corridor's too
     - 1, 1
     - east edge, rec_tdata wires
   * - and the side port buffers
     - 1, 1
     - strap column at x 729.8
   * - ``build/flow`` (corridor straps left open)
     - 1, 1
     - strap column at x 1279.8

Blocking the corridor's straps as well left the north stage's region 99%
full, so the corridor is excluded. The trial builds were removed to free
disk space, and their figures are the ones read from their logs at the time.

Results
-------

Own figures are from our extraction of the filled layout (``make timing``),
in ns; the router's figures from the global route log.

.. list-table::
   :header-rows: 1

   * - figure
     - ``build/base4``
     - ``build/flow``
   * - global route, first route (edges, tracks)
     - 6, 6
     - 1, 1
   * - global route after repair (edges, tracks)
     - 1, 1
     - 1, 1
   * - detailed route violations
     - 0
     - 0
   * - data pins over 0.64 ns, slow corner (worst)
     - 2 (0.688)
     - 0 (0.609)
   * - setup, func slow
     - -0.121
     - +0.016
   * - hold, func fast
     - +0.064
     - +0.058
   * - hold, func slow
     - +0.224
     - +0.203
   * - clock skew, slow
     - 0.151
     - 0.196
   * - cell area without fill (um2)
     - 728,505
     - 728,248

The last overflow edge in ``build/flow``::

    comment: capacity:7 usage:8 congestion:1
    bbox = (1274.4000, 259.2000) - (1281.6000, 266.4000) on Layer -

``make check-floorplan`` passes on ``build/flow`` with 18 spare regions of 15
spares, no spare on a chain, every pin at release 1.2's place and the 72
write registers below the gap (``history_writers``, a new check), and
catches its six bad inputs, among them a write register moved away from the
gap.

What failed or stayed open
--------------------------

* Global routing still ends with one edge one track over, under a TopMetal1
  strap in the logic band. The same flow with placement seeds 2 and 3 ended
  the first route with 2 and 7 edges over and repair with one edge each,
  at the corridor's mouth and at a strap column.
  Both ways across the inner row now run at about 90%, and the strap
  columns keep 5 to 7 tracks, so row 11 of the design review stays open.
  Routing the rails to the straps with fewer stacks would need a change to
  the power grid, which this work did not touch.
* Hold at the fast corner fell from +0.064 to +0.058 ns, on sb_in to the
  south stage, since the sb_in buffers now stand by the stage registers.
  A run with the sb_in buffers left out of the region gave +0.081 ns but
  three data pins over 0.64 ns and setup -0.116 ns, so it was not kept.
* Clock skew at the slow corner rose from 0.151 to 0.196 ns with the new
  placement. The clock tree stage was not changed here.
* Sign-off's setup slack fell while ours rose, as the table below shows.
  We have not traced which paths account for the difference.
* Only sign-off's slack, electrical and routing groups were run, on the
  final DEF and GDS of each build (``signoff run signoff/contrail_bht.toml
  --only slack,electrical,routing -j 4``, into ``build/so_base`` with
  ``build/base4``'s layout in place and into ``build/so_place``).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``build/so_base``
     - ``build/so_place``
   * - electrical
     - FAIL, slew 2 pins over at the slow corner (rebuffer3706/A 0.6548 ns,
       load_slew9225/X 0.6524 ns)
     - PASS, 19 of 19
   * - slack
     - PASS, setup +0.154, hold +0.045
     - PASS, setup +0.096, hold +0.042
   * - routing
     - PASS, 6 of 6
     - PASS, 6 of 6

The last overflow at the corridor's mouth
-----------------------------------------

With the power grid of commit 399c808 the flow (commit 3aa305b) ended the
first global route with 2 edges one track over, both in the gcell at x
1656.0 to 1663.2 um, y 885.6 to 892.8 um, where the corridor meets the
south edge of the gain RAM::

    comment: capacity:17 usage:18 congestion:1
    bbox = (1656.0000, 885.6000) - (1663.2000, 892.8000) on Layer -

We counted the nets whose route guides cross each gcell row of the corridor
and of the strip east of it. Beside the gain RAM (y 888 to 1007 um) the
columns from x 1634 to 1720 um ran at 15 to 17 of 17 vertical tracks, the
columns from 1728 to 1764 um at 10 to 14, and the strip east of the corridor
at 1 to 9. At y 950 um 264 nets crossed the corridor:

* 146 stage nets (stage 1 to stage 2) and 43 sb_out wires,
* 24 wires of stage 2 itself (scan stitches and output buffer inputs, its
  clock leaves and resets), which run beside the RAM because stage 2 stood
  in every row from the inner row's halo up to the north edge,
* 51 nets between the channel and the logic band (34 history read words,
  the rest repair buffers and resets), all in the corridor's west columns,
  since they turn round the RAM's corner.

The placer also stacked the stage-2 registers of the low bits on the
corridor's west edge (bits 0 to 34 at x 1654 to 1658 um, from y 869 to 1189
um), so their stage nets ran up the same columns as the channel's nets. The
router stops once every edge over its adjusted capacity still has real
tracks free, so it never moved those nets into the lighter columns further
east.

Change
~~~~~~

Both stages are now placed by the flow before global placement, in bit
order, and hold their places through it (commit fb514ec). Each stage fills
six slots of 33 registers across the corridor from 16 um east of its west
edge, stage 2 in the rows of the 190 um below the north edge and stage 1 in
the 190 um below the inner row's halo. Each bit then passes the gain RAM on
its one stage net, and no stage-2 wire runs beside the RAM. The regions, the
40% limit and the pins are unchanged. Old congestion reports are removed
before routing, because the router writes none when no edge is over.

Two other trials did not clear the mouth. Keeping the stage regions 12 um
off the corridor's west edge, with the placer free inside them, still ended
with 2 edges at the same gcell (19.2 um overfilled the north region in
global placement). Routing without timing weights gave 1 edge at the next
gcell to the west.

Results
~~~~~~~

Before is commit 3aa305b built in a clean checkout with ``make gds timing``
(4 threads, removed afterwards), after is commit fb514ec in ``build/flow``.
Own timing is from our extraction with fill, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - global route, last overflow line (edges, tracks)
     - 2, 2
     - 17, 17 (then 0, see below)
   * - global route, final congestion table (edges over)
     - 2
     - 0
   * - edges over after repair
     - 1
     - 0
   * - detailed route violations
     - 0
     - 0
   * - setup, func slow
     - +0.048
     - +0.072
   * - hold, func fast
     - +0.080
     - +0.075
   * - hold, func slow
     - +0.233
     - +0.251
   * - data pins over 0.64 ns, slow corner (worst)
     - 0 (0.590)
     - 0 (0.640)
   * - clock skew, slow
     - 0.184
     - 0.149
   * - sign-off setup (all modes and corners)
     - +0.227
     - +0.238
   * - sign-off hold (all modes and corners)
     - +0.063
     - +0.037

Sign-off's slack group ran on both layouts (``signoff run
signoff/contrail_bht.toml --only slack -j 4``, into ``build/so_base`` and,
with clocks and electrical, into ``build/so_gr``). On the new layout clocks
passed 10 of 10 and electrical 19 of 19.

The router's log prints an overflow line before each extra round but none
after the last one. In ``build/flow`` the third round starts at 17 edges and
the fourth ends at none: the final congestion table reads 0 / 0 / 0, no
congestion report is written and neither incremental route after repair
finds overflow. A figure read from the last overflow line therefore reads 17
edges here.

What failed or stayed open
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold got worse, which a layout change for routing must not cause, so
  this change is not ready to merge as it stands. Our fast corner fell from +0.080 to +0.075 ns (worst path the reset
  synchronizer, stage1 to stage2) and sign-off's from +0.063 to +0.037 ns
  (predictor to config parser and history port registers). No soft-bit path
  is among the worst. The new placement moved the logic band as well, and
  the hold repair keeps its 0.05 ns margin on our estimates only. We have not
  traced why sign-off sees less.
* The worst data slew rose from 0.590 ns to 0.640 ns, on rebuffer3779/A, at
  the limit but not over it.
* Setup at the end of placement fell to -0.348 ns (was -0.085) because the
  stage nets now run 150 to 500 um between the two stacks. The later
  repairs recover it (setup +0.072 ns at the end).
* ``make check-floorplan`` fails its grid layers check (straps on Metal1,
  Metal3, Metal5 and TopMetal1) on commit 3aa305b as well as here; the power
  grid was not touched in this work. Its six bad inputs are all caught when
  run on ``build/flow``.
* No check of the new placement rule (bit order and slot of each stage
  register) was written.

After the merge
~~~~~~~~~~~~~~~

The stage placement went into run 27 with the clock balance's repeaters and
a last hold repair after the slew repair on the routed wires
(runs/release_2_0.rst). There hold is +0.061 ns at the fast corner by our
timing with fill and +0.057 ns by sign-off, so the hold loss above is no
longer a fault; no data pin is over 0.64 ns (0.570 ns worst); global routing
ends with no edge over, which the release targets check reads from the
flow's own end-of-route lines rather than the router's last overflow line;
and the grid layers check passes, since it now takes the grid's DRC patches
beside the narrowed rail stacks (Metal3, ``SHAPE DRCFILL``) for no straps.
A check of the stage registers' bit order (``stage_order`` in ``make
check-floorplan``) was added after release 2.0, with a bad input that moves
bit 0 of the north stage into the last column. On run 27's placed layout it
passes (each stage 196 bits in 6 columns in bit order) and catches the bad
input; read on run 27's final DEF, the order still holds.

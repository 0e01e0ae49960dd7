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

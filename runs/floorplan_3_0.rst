Floorplan of release 3.0
========================

Release 3.0 puts release 2.0's netlist on a core at 60% utilization,
1,683.84 x 1,122.66 um, where two single-port macros no longer fit side by
side (specification, Floorplan). These runs took the paper plan through
placement, global route and, from run 29, the whole flow to our timing with
fill, on 4 threads. Each picture shows the run's cells and macros without
wires (``scripts/def_picture.tcl``, made small by ``scripts/shrink_png.py``).
The pictures of runs 31 and 32 were drawn later, from rebuilds of their
commits (8a0ef33 and 22a29c2) on 4 threads, whose global route and own
timing with fill gave the figures in the table below again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route over the reserved capacity, after repair
     - setup / hold, own with fill (ns)
     - clock skew, own, slow (ns)
   * - 28
     - paper plan B: stack at the north-west, both pairs facing a channel
     - 359 edges, 422 tracks
     - -0.255 at global route
     - not built
   * - 29
     - B, the state RAM facing the band, the gain RAM its own channel
     - 6 edges, 10 tracks
     - -0.119 / +0.100
     - 0.660
   * - 30
     - C: the stack centred, both channels open at both ends, predictor
       channel 120 um
     - 0
     - +0.117 / +0.052
     - 0.253
   * - 31
     - channel clock buffers at the mouths, stack gap back to 20 um
     - 1 edge, 1 track
     - +0.042 / +0.040
     - 0.116
   * - 32
     - region clock buffers, clock gates outside the macros, east pins at
       3.36 um, routability-driven placement at 0.70
     - 1 edge, 1 track
     - -0.041 / +0.082
     - 0.115
   * - 33
     - repair keeps 0.35 ns of setup in hand before routing
     - 0
     - +0.169 / +0.071
     - 0.124

Run 28: one mouth for two macros
--------------------------------

.. image:: floorplan_3_0_run28.png
   :width: 500

The paper plan put the stack flush with the west and north edges, so each
channel opened east only. Global route ended with 359 gcell edges over the
reserved capacity by 422 tracks, most of them in the 200 um about the
predictor channel's mouth at x 790 um::

    Horizontal congestion ... bbox = (770.4000, 612.0000) - (777.6000, 619.2000)
      capacity:26 usage:29 net:u_predictor.s3_doppler[16] ... net:u_predictor.dwell_words[22]

Both RAMs of the predictor pair send their buses, about 270 nets, and the
predictor's own nets through one 100 um mouth, whose Metal3 and Metal5 hold
about 290 tracks after the adjustments. The first route also ran clock nets
up the die's 4.8 um west margin into the channel's closed end.

Run 29: round the stack's end
-----------------------------

.. image:: floorplan_3_0_run29.png
   :width: 500

Turning the state RAM to face the band halves the mouth's load. Global route
kept 6 edges over at the stack's south-east corner, where the gain channel's
nets come down to the predictor logic below the state RAM. The clock tree
was worse: 0.660 ns of spread at the slow corner with fill, 5 clock pins and
11 data pins over their transition limits. The tree builder had clustered
registers in the channels with registers below the stack, and the routes of
those branches ran round the stack's east end. The setup check failed by
0.119 ns.

Trials at global route, from run 29's netlist and flow, each against one
cause that the congestion report named, gave 18 to 28 edges over: a 140 um
predictor channel, the predictor pair's order swapped, a 50% density limit
beside the corner, and a global density of 0.68. A 40 um strip west of the
stack, to give each channel a west mouth, got no rows (no TopMetal1 strap
reached them) and left 5 edges at the same corner.

Run 30: the stack in the middle
-------------------------------

.. image:: floorplan_3_0_run30.png
   :width: 500

Centring the stack between the west edge and the corridor opens both ends of
both channels, with the west and east areas beside the stack. With both
pairs facing their channels and a 100 um predictor channel, 2 edges stayed
over inside the predictor channel, 100 um from its east mouth; at 120 um
none did (run 30, with the 18 um gap between the backs that runs 28 and 29
used against a rail's via; the centred stack's last rail clears the halo).
Own timing with fill met setup (+0.117 ns) and hold (+0.052 ns), but the
clock spread 0.253 ns. On the same layout with the 20 um gap, the spread was
0.393 ns, from branches such as::

    clkbuf_leaf_11_clk    at 1222.1 1073.5   1.300 ns
    clkbuf_5_20__f_clk    at  589.9  952.6   1.531 ns   (history channel)
    balance_repeater_1    at  683.0  642.6   1.780 ns   (predictor channel)
    clkbuf_leaf_148_clk   at  791.5  389.3   2.139 ns   (below the stack)

One branch served the history channel, the predictor channel and the band
below the stack, three places that only the ends of the stack join. A trial
of the router's own tree repair on the routed layout undid its only round
(skew 248 ps against 234.5 before by its own measure).

Runs 31 and 32: clock buffers by region
---------------------------------------

Run 31 moved each clock net's loads in a half channel to a buffer of their
own at that half's mouth, when the net also had loads elsewhere, and kept
the buffers through the tree builder (dont_touch). The spread fell to
0.116 ns, and the tree's own spread before the routed balance was 0.134 ns.
Run 32 extended this to every pair of regions that the stack parts (the
areas west and east of it, the band and a channel, the two channels) and to
the driver's region (specification, Clock tree): 0.115 ns. It also moved
each clock gate whose loads' centroid lies in a macro or the corridor to the
nearest free site outside (the gates had been legalized up to 62 um away),
spread the east pins to 3.36 um, where port buffers at 1.68 um stacked
along the edge's last gcells, and made global placement routability-driven
at 0.70, which ended the last edges over in a trial of run 31's flow.

.. image:: floorplan_3_0_run31.png
   :width: 500

Run 31, above, and run 32, below: run 32's east pins stand 3.36 um apart and
take twice the length of the east edge that run 31's took at 1.68 um.

.. image:: floorplan_3_0_run32.png
   :width: 500

Both left one edge over by one track, each time at another corner of the
stack, and run 32 missed setup by 0.041 ns on the NCO's phase to the sine
table and on the pilot tracker's CORDIC. Those paths lost 0.2 ns from the
global route's estimate (+0.202 ns) to the routed extraction (-0.001 ns).
Trials with side halos of 30 um, the stack's east edge on a gcell boundary,
density limits at the mouths, the predictor pair on top, and a full global
route after the repairs left 1 to 5 edges over.

Run 33: margin for the extraction
---------------------------------

Run 33 keeps 0.35 ns of setup in hand in the repairs at the tree and global
route stages (0.15 ns before, 0.25 ns in a trial that left 1 edge over and a
spread of 0.159 ns). Global route ends with no edge over, and own timing
with fill gives +0.169 ns setup, +0.071 ns hold at the fast corner and
0.124 ns of spread, with no pin over a transition limit. The sign-off
command's timing groups on it gave setup +0.274 ns, hold +0.069 ns, clock
skew 0.118 ns and a static drop of 0.245%. Run 33 is release 3.0's layout
(runs/release_3_0.rst).

.. image:: floorplan_3_0_run33.png
   :width: 500

Fill of run 33
--------------

The density check on run 33's filled GDS failed on two layers::

    Metal2      32.18%  35.00 to 60.00%  block  OUT OF RANGE
    Metal3      33.66%  35.00 to 60.00%  block  OUT OF RANGE

Release 2.0 had 35.14% and 35.89% with the same fill. The SRAMs hold 37 to
45% on both layers, so the shortfall is in the logic area, where the fill
stage placed 258,000 um2 of Metal2 (409,000 um2 in release 2.0). Turning its
shapes along each layer's direction changed nothing (the fill tries both),
and adding 5 x 1 um shapes added 900 um2. A measurement of the merged layout
found 531,000 um2 of Metal2 free of metal, macros and fill space, in gaps at
least 1 um wide, against the 286,000 um2 that the fill stage placed before
the clock keep-outs took 28,000 um2 of it. A first gap fill, added to the
fill stage's shapes, took the SRAMs' inner area for free, since the DEF
shows only their pins and obstructions, and the sign-off command's LVS
found 275 shorts and 136,619 wires at the macros' inner Metal2 through it.
Kept clear of the macros' outlines, it found only 8,930 and 21,385 um2 more,
since the grid's shapes and their spacing took the gaps. On Metal2 and
Metal3 the gap fill then replaced the fill stage's shapes, filling the free
area as it lies in 10 um squares: 42.06% and 44.91%, but the sign-off DRC
found pieces over the kit's 5 um fill width (M2Fil.a2, 14,144 markers),
under its 1 um (M2Fil.a1, 1,451) and under its 0.42 um space (M2Fil.b,
6,048), and the same on Metal3, from steps between the rectangles of one
piece. The squares are now 4.58 um, the pieces are rectangles at least 1 um
each way, and a piece that still breaks the width or the space is left out
or keeps its largest rectangle (specification, Metal fill): 327,019 and
344,364 um2. The density check gives 35.83% and 38.99%, the routed layout is
unchanged (the same final DEF), and our timing with fill gives +0.156 ns
setup (+0.169 ns before) and +0.072 ns hold.

What was not tried: a placement seed other than the flow's, and useful skew
at the macros, which the SRAM paths did not need.

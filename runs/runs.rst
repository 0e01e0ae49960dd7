Runs
====

Run 0 is the first placement of the K = 32 netlist. Each later run took it
from placement through the clock tree, global route and detailed route, on 8
threads. Setup is the worst slack of
mode ``func`` at the slow corner, hold the worst at the fast corner, both in
ns. Flow figures come from the global-route estimate (``global_route``
stage) or from our own extraction and timing sessions (``timing``); sign-off
figures come from ``signoff run`` on the same layout. Overflow counts gcell
edges over the capacity that the layer adjustments leave, with the tracks
over it; no run had an edge short of real tracks. DRC is the router's count
after detailed routing. Area is cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup / TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - outcome
   * - 0 placement trial
     - placement (ideal clocks)
     - -0.044 / -0.047 flow
     - -0.646 flow, before repair
     - -
     - -
     - 614,925 before scan
     - within 5% of the period (:doc:`placement_trial`)
   * - 1 first route
     - GDS, sign-off subset
     - 0.143 / 0 flow, 0.015 sign-off
     - 0.020 flow, 0.013 sign-off
     - 7 edges, 8 tracks
     - 0
     - 758,655
     - electrical failed: a clock leaf with fanout 9, 488 ports without a
       buffer (record *First route*)
   * - 2 corridor halo 20 um
     - global route
     - 0.489 / 0
     - 0.052
     - 8 edges, 9 tracks
     - -
     - -
     - overflow moved east, not removed; setting restored
       (record *Global route overflow*)
   * - 3 Metal2 adjustment 0.55
     - global route
     - 0.293 / 0
     - 0.038
     - 8 edges, 8 tracks
     - -
     - -
     - the router filled the added track; setting restored
   * - 4 port buffers after stitching
     - detailed route
     - 0.320 / 0
     - 0.059
     - 24 edges, 46 tracks
     - 0
     - -
     - 196 output buffers crowded the north edge; not carried on
   * - 5 port buffers before placement
     - GDS, sign-off subset
     - 0.446 / 0 flow, 0.392 sign-off
     - 0.064 flow, 0.021 sign-off
     - 20 edges, 22 tracks
     - 0
     - 766,513
     - five scan inputs still without a buffer
   * - 6 scan port buffers
     - GDS, whole sign-off
     - 0.256 / 0 flow, 0.271 sign-off
     - 0.074 flow, 0.062 sign-off
     - 7 edges, 9 tracks
     - 0
     - 765,163
     - drc, lvs and all layout and timing checks passed; equiv and rtl
       failed on a macro clock moved behind a clock gate
       (record *Macro clocks*)
   * - 7 macro clocks on ungated leaves
     - timing
     - 0.224 / 0 flow
     - 0.076 flow
     - 7 edges, 9 tracks
     - 0
     - 766,341
     - 285 ps clock slew at ``u_state_ram``; not carried on
   * - 8 a buffer for each macro clock
     - GDS, whole sign-off (``make signoff``)
     - 0.263 / 0 flow, 0.349 sign-off
     - 0.074 flow, 0.056 sign-off
     - 14 edges, 16 tracks
     - 0
     - 766,348
     - every layout, timing, logic and deck check passed; later whole runs,
       with the bench's workload passing, and a second ``make signoff`` gave
       SIGNOFF PASS
       (record *Sign-off of the routed block*)
   * - 9 chains end off SRAM captures
     - GDS, whole sign-off (``make signoff``)
     - 0.300 / 0 flow, 0.291 sign-off
     - 0.051 flow, 0.056 sign-off
     - 6 edges, 7 tracks
     - 0
     - 765,009
     - SIGNOFF PASS, own checks pass (:doc:`signoff_run9`)
   * - 10 input diodes
     - GDS, whole sign-off (``make signoff``)
     - 0.280 / 0 flow, 0.345 sign-off
     - 0.075 flow, 0.075 sign-off
     - 8 edges, 8 tracks
     - 0
     - 766,247
     - record failed on two new excepted endpoints; after ``--record``
       a second ``make signoff`` gave SIGNOFF PASS, own checks pass, the
       strict antenna deck and TopMetal2 check included (:doc:`signoff_run10`)
   * - 11 tree estimates from the extraction rules, SRAM clock buffers beside their leaf
     - timing (``build/r3``, from run 10's placement)
     - 0.140 / 0 flow
     - 0.062 flow
     - 16 edges, 19 tracks
     - 0
     - 757,398
     - skew at the slow corner 0.135 to 0.095 ns without derates
       (:doc:`clock_tree_skew`)
   * - 12 scan output buffers drive their port alone
     - timing (``build/r4``, from the power grid)
     - 0.250 / 0 flow
     - 0.069 flow
     - 18 edges, 19 tracks
     - 0
     - 759,092
     - ``scan_out[7]`` no longer shares the net of the ``sb_out[54]``
       buffer; skew 0.077 ns without derates
   * - 13 history write registers in a 300 x 40 um region south of the gap
     - timing
     - 0.094 / 0 flow
     - 0.067 flow
     - 180 edges, 282 tracks
     - 0
     - -
     - the registers' fan-in crowded the region's mouth; not carried on
   * - 14 the same region 500 x 60 um
     - timing
     - 0.020 / 0 flow
     - 0.077 flow
     - 144 edges, 190 tracks
     - 0
     - -
     - as run 13; review row 11 stays open
   * - 15 metal fill kept off the clock wires; closing sign-off
     - GDS, whole sign-off (``make signoff``)
     - 0.155 / 0 flow with fill, 0.322 sign-off
     - 0.068 flow with fill, 0.042 sign-off
     - 18 edges, 19 tracks
     - 0
     - 759,092
     - SIGNOFF PASS, own checks pass, every layer of the block within the
       kit's density range (:doc:`signoff_run15`)
   * - release 1.0, commit 34ff4a1
     - GDS, whole sign-off and release run, from a fresh clone
     - 0.155 / 0 flow with fill, 0.322 sign-off
     - 0.068 flow with fill, 0.042 sign-off
     - 18 edges, 19 tracks
     - 0
     - 759,092
     - the layout of run 15; SIGNOFF PASS in both runs, nothing open
       (:doc:`release_1_0`)
   * - 16 clock gates in the RTL, structure cuts
     - GDS, whole sign-off
     - 0.036 / 0 flow with fill, 0.230 sign-off
     - 0.087 flow with fill, 0.037 sign-off
     - 7 edges, 7 tracks
     - 0
     - 712,150
     - every check passed but ``record``; setup with fill thin, so the repair
       margin went up (:doc:`signoff_run17`)
   * - 17 spare cells, gates at their registers' centroid, setup margin 0.15 ns
     - GDS, whole sign-off
     - 0.142 / 0 flow with fill, 0.357 sign-off
     - 0.094 flow with fill, 0.065 sign-off
     - 11 edges, 11 tracks
     - 0
     - 715,235
     - every check passed but ``record``; recorded and carried on as release
       1.1's layout (:doc:`signoff_run17`)
   * - 18 inverters allowed in the clock tree
     - GDS, sign-off subset
     - 0.236 / 0 flow with fill, 0.399 sign-off
     - 0.086 flow with fill, 0.010 sign-off
     - 7 edges, 8 tracks
     - 0
     - 714,440
     - sign-off hold fell to 0.010 ns and its skew rose to 0.266 ns; not
       carried on (:doc:`signoff_run17`)
   * - 19 short dwells, metal-only change of run 17 from six spares
     - GDS, whole sign-off
     - 0.142 / 0 flow with fill, 0.356 sign-off
     - 0.094 flow with fill, 0.065 sign-off
     - no new global route (20 nets routed again in detail)
     - 0
     - 715,235
     - SIGNOFF PASS with ``frozen``; release 1.2's first layout, replaced by
       run 20 (:doc:`release_1_2`)
   * - 20 stale starts, run 19's change and five more spares of run 17
     - GDS, whole sign-off
     - 0.142 / 0 flow with fill, 0.356 sign-off
     - 0.094 flow with fill, 0.066 sign-off
     - no new global route (41 nets routed again in detail)
     - 0
     - 715,235
     - SIGNOFF PASS with ``frozen``; release 1.2's layout
       (:doc:`release_1_2`)
   * - release 1.1, commit 7c2382f
     - GDS, whole sign-off and release run, from a fresh clone
     - 0.142 / 0 flow with fill, 0.357 sign-off
     - 0.094 flow with fill, 0.065 sign-off
     - 11 edges, 11 tracks
     - 0
     - 715,235
     - the layout of run 17; SIGNOFF PASS in both runs, nothing open
       (:doc:`release_1_1`)
   * - 21 release 1.2's layout at 6.667 ns
     - timing only, layout not rebuilt (``make baseline-classes``)
     - -0.331 / -15.92 flow with fill
     - 0.094 flow with fill
     - run 17's
     - -
     - 715,235
     - 152 setup endpoints fail, sorted by path class in :doc:`release_2_0`
   * - 22 new base layers, release 1.2's RTL at 6.667 ns
     - GDS, sign-off subset
     - -0.121 / -0.255 flow with fill, 0.154 sign-off
     - 0.064 flow with fill, 0.045 sign-off
     - 6 edges, 6 tracks
     - 0
     - 728,505
     - four products of the differential combiner fail; skew 0.165 ns by
       sign-off, two data pins over 0.64 ns (:doc:`release_2_0`)
   * - 23 RTL for 150 MHz (combiner, correlator, peak search)
     - GDS, sign-off subset
     - 0.111 / 0 flow with fill, 0.298 sign-off
     - 0.064 flow with fill, 0.054 sign-off
     - -
     - 0
     - 735,520
     - the pilot tracker's CORDIC stage 2 is the worst class; own skew
       0.237 ns, clock pins over 0.23 ns
   * - 24 tree trim, routed balance, history writers below the gap
     - GDS, sign-off subset
     - -0.062 / -0.095 flow with fill, 0.097 sign-off
     - 0.057 flow with fill, 0.026 sign-off
     - 2 edges, 2 tracks
     - 0
     - 733,854
     - skew 0.175 ns by sign-off, three data pins over 0.64 ns
       (:doc:`clock_tree_2_0`, :doc:`placement_2_0`)
   * - 25 narrower rail stacks, routed repair
     - GDS, sign-off subset
     - 0.048 / 0 flow with fill, 0.227 sign-off
     - 0.080 flow with fill, 0.063 sign-off
     - 2 edges, 2 tracks
     - 0
     - 735,409
     - no pin over a slew limit; skew 0.187 ns by sign-off
   * - 26 delays in the balance, LEF via resistance in our extraction
     - GDS, sign-off subset
     - 0.016 / 0 flow with fill, 0.203 sign-off
     - 0.067 flow with fill, 0.070 sign-off
     - 2 edges, 2 tracks
     - 0
     - 736,209
     - skew 0.106 ns by sign-off, power 27.01 mW (:doc:`clock_tree_2_0`)
   * - 27 stage registers in bit order, tree repeaters
     - GDS, whole sign-off
     - 0.039 / 0 flow with fill, 0.263 sign-off
     - 0.061 flow with fill, 0.057 sign-off
     - 0 edges
     - 0
     - 734,504
     - release 2.0's layout; every target met (:doc:`release_2_0`)
   * - 28 release 3.0 core, paper plan B (stack at the north-west)
     - global route
     - -0.255 / -0.487 flow
     - 0.071 flow
     - 359 edges, 422 tracks
     - -
     - 755,059
     - the predictor channel's one mouth overflows (:doc:`floorplan_3_0`)
   * - 29 B with the state RAM facing the band
     - timing with fill
     - -0.119 / -1.248 flow with fill
     - 0.100 flow with fill
     - 6 edges, 10 tracks
     - 0
     - 755,502
     - clock spread 0.660 ns round the stack's end (:doc:`floorplan_3_0`)
   * - 30 arrangement C, the stack centred, channels open at both ends
     - timing with fill
     - 0.117 / 0 flow with fill
     - 0.052 flow with fill
     - 0
     - 0
     - 740,783
     - clock spread 0.253 ns, 0.393 ns with a 20 um gap between the backs
   * - 31 channel clock buffers
     - timing with fill
     - 0.042 / 0 flow with fill
     - 0.040 flow with fill
     - 1 edge, 1 track
     - 0, in a later rebuild
     - 749,146
     - clock spread 0.116 ns
   * - 32 region clock buffers, gates outside macros, east pins, routability
     - timing with fill
     - -0.041 / -0.155 flow with fill
     - 0.082 flow with fill
     - 1 edge, 1 track
     - 0, in a later rebuild
     - 745,666
     - NCO and pilot paths 0.2 ns under their global-route estimate
   * - 33 0.35 ns of setup in hand before routing, gap fill
     - GDS, whole sign-off
     - 0.156 / 0 flow with fill, 0.274 sign-off
     - 0.072 flow with fill, 0.069 sign-off
     - 0
     - 0
     - 743,146
     - release 3.0's layout (:doc:`release_3_0`)
   * - 34 release 3.1's 13 stage gates on release 3.0's flow
     - GDS, our timing and power with fill
     - 0.097 / 0 flow with fill
     - 0.068 flow with fill
     - not kept
     - not kept
     - 747,359
     - own power 18.93 mW, skew 0.218 ns (:doc:`power_gating_3_1`)
   * - 35 the pilot tracker's symbol flags
     - GDS, sign-off power and clocks
     - 0.010 / 0 flow with fill
     - 0.095 flow with fill
     - not kept
     - not kept
     - 754,669
     - 22.25 mW, skew 0.169 ns by sign-off (:doc:`power_gating_3_1`)
   * - 36 SRAM clocks in their own regions
     - GDS, whole sign-off
     - 0.103 / 0 flow with fill, 0.273 sign-off
     - 0.101 flow with fill, 0.090 sign-off
     - 3
     - 0
     - 750,957
     - 21.99 mW, skew 0.155 ns by sign-off (:doc:`power_gating_3_1`, :doc:`sram_clocks_3_1`)
   * - 37 gates held in the tree, six balance rounds, last route's Metal2 reserve
     - GDS, whole sign-off
     - 0.163 / 0 flow with fill, 0.238 sign-off
     - 0.064 flow with fill, 0.064 sign-off
     - 0
     - 0
     - 758,367
     - release 3.1's layout, 23.05 mW, skew 0.109 ns by sign-off (:doc:`clock_skew_3_1`, :doc:`release_3_1`)
   * - 38 contrail_bht_512, north rows (derivative)
     - global route
     - 0.100 / 0 flow
     - 0.081 flow
     - 109 edges, 109 tracks after the first repair; the last route started over 27 tracks and gave no count
     - -
     - 753,402 at global route
     - first layout of the derivative, 2,303,722 um2 die; vertical overflow at the inner gap and the west
       edge (:doc:`floorplan_512`)
   * - 39 contrail_bht_512, west channel 20.16 um, north gaps 80.16 um
     - GDS, whole sign-off
     - 0.302 / 0 flow, 0.232 / 0 flow with fill, 0.416 sign-off
     - 0.059 flow, 0.080 flow with fill, 0.079 sign-off
     - 0
     - 0
     - 745,067
     - the derivative's first layout, superseded by run 43; 21.02 mW, skew 0.118 ns and IR drop 0.54% by
       sign-off, 18.22 mW and skew 0.132 ns own with fill (:doc:`layout_512`)
   * - 40 contrail_bht_512, run 38's rows on run 39's netlist (control)
     - global route
     - -0.041 / -0.041
     - 0.059
     - 32 edges, 32 tracks after the first repair, in the corridor beside the history channel's east mouth
     - -
     - 746,546 at global route
     - the rows alone leave overflow on the new netlist; not carried on (:doc:`layout_512`)
   * - 41 contrail_bht_512, every start tracked once the enable is set (new netlist)
     - GDS, whole sign-off
     - -0.240 / -4.594 flow at global route, -0.022 / 0 flow with fill, +0.040 sign-off
     - 0.058 flow, 0.078 sign-off
     - 0
     - 0
     - not kept
     - the first-enable fix moved synthesis (35,283 logic cells); an NCO path from smp_in_tvalid
       behind a chain of single-load buffers, and a tree buffer with 9 loads after two balance
       splits under one parent: sign-off electrical failed (:doc:`first_enable_512`)
   * - 42 contrail_bht_512, balance checks the parent's room, chain links taken at the first repair
     - GDS
     - -0.240 / -4.594 flow at global route
     - 0.058 flow
     - 0
     - -
     - not kept
     - the links are made by the second repair, so none was found at the first;
       balance skew 0.119 ns (:doc:`first_enable_512`)
   * - 43 contrail_bht_512, chain links taken after the second repair
     - GDS, whole sign-off
     - -0.057 / -0.289 flow at global route, +0.060 / 0 flow with fill, +0.240 sign-off
     - 0.079 flow with fill, 0.078 sign-off
     - 0
     - 0
     - 749,988
     - the derivative's layout of release 4.0; 21.23 mW, skew 0.112 ns and IR drop 0.50% by sign-off,
       18.45 mW and skew 0.140 ns own with fill (:doc:`first_enable_512`, :doc:`release_4_0`)
   * - 44 contrail_bht, release 4.1's first mends
     - GDS
     - +0.192 / 0 flow at global route
     - +0.057 flow at global route
     - 2 edges, 3 tracks after the last route
     - 0
     - not kept
     - Metal2 edges over beside the stack's east edge at the gain RAM's corners (:doc:`layout_4_1`)
   * - 45 contrail_bht_512, release 4.1's first mends
     - GDS, our timing with fill
     - +0.174 / 0 flow at global route, +0.221 / 0 flow with fill
     - +0.081 flow with fill
     - 0
     - 0
     - not kept
     - replaced by run 47 with the flow's last Metal2 reserve of 0.5 (:doc:`layout_4_1`)
   * - 46 contrail_bht, last route's Metal2 reserve 0.5
     - GDS
     - +0.192 / 0 flow at global route
     - +0.057 flow at global route
     - 0
     - 0
     - not kept
     - superseded by the history capture change of review row M2 (:doc:`layout_4_1`)
   * - 47 contrail_bht_512, last route's Metal2 reserve 0.5
     - GDS, sign-off's layout and timing groups
     - +0.174 / 0 flow at global route, +0.205 / 0 flow with fill, +0.303 sign-off
     - +0.081 flow with fill, +0.079 sign-off
     - 0
     - 0
     - 756,242
     - the derivative's layout of release 4.1, which the history capture change leaves unchanged;
       21.33 mW, skew 0.107 ns and IR drop 0.49% by sign-off, 18.55 mW own with fill (:doc:`layout_4_1`)
   * - 48 contrail_bht, history captures at one edge, SRAM clock leaf before a gate
     - GDS, sign-off's layout and timing groups
     - +0.032 / 0 flow at global route, +0.182 / 0 flow with fill, +0.328 sign-off
     - +0.070 flow with fill, +0.084 sign-off
     - 1 edge, 1 track after the last route (open)
     - 0
     - 758,570
     - ``contrail_bht``'s layout of release 4.1, in release 3.0's outline; 22.06 mW, skew 0.114 ns and
       IR drop 0.22% by sign-off, 19.33 mW own with fill (:doc:`layout_4_1`)

Release 1.1
-----------

Release 1.1 gates the holding registers and cuts structure that the function
does not need (:doc:`clock_gating`). Each run of this work adds a column to
the table below. The release 1.0 column comes from its record
(:doc:`release_1_0`, :doc:`signoff_run15`, the integration notes of release
1.0), and the release 1.2 column from its record (:doc:`release_1_2`).
Sign-off figures are the sign-off command's, on its extraction without
fill; "own" figures come from our extraction of the filled layout and our
timing scripts (``make timing``). Synthesis figures are ``synth_counts.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 16
     - run 17
     - release 1.2 (run 20)
   * - logic cells at synthesis
     - 39,931
     - 34,474
     - 34,474
     - 34,559 (the layout keeps run 17's cells)
   * - registers at synthesis
     - 5,619
     - 5,550
     - 5,550
     - 5,550 in the layout, and ``read_stage3`` on a spare flip-flop
   * - cell area at synthesis (um2)
     - 614,925
     - 561,202
     - 561,202
     - 561,202 (run 17's netlist)
   * - clock gates
     - 5
     - 88
     - 88
     - 88
   * - final cell area, without fill (um2)
     - 759,092
     - 712,150
     - 715,235
     - 715,235
   * - workload power, sign-off (mW)
     - 32.29
     - 24.74
     - 25.30
     - 25.30
   * - of it sequential, clock, combinational, macros (mW)
     - 19.34, 7.04, 4.22, 1.69
     - 14.12, 5.14, 3.78, 1.69
     - 14.36, 5.45, 3.80, 1.69
     - as run 17
   * - workload power, own with fill (mW)
     - 26.02
     - -
     - 21.08
     - 21.08
   * - setup, func slow, sign-off / own with fill (ns)
     - +0.322 / +0.155
     - +0.230 / +0.036
     - +0.357 / +0.142
     - +0.356 / +0.142
   * - hold, fast, sign-off / own with fill (ns)
     - +0.042 / +0.068
     - +0.037 / +0.087
     - +0.065 / +0.094
     - +0.066 / +0.094
   * - NCO loop setup, slow / fast (ns, own with fill)
     - +0.568 / +2.430
     - +0.267 / +2.313
     - +0.323 / +2.314
     - +0.323 / +2.314
   * - NCO loop hold, slow / fast (ns, own with fill)
     - +0.493 / +0.176
     - +0.478 / -
     - +0.395 / +0.137
     - +0.395 / +0.137
   * - clock insertion, slow (ns, sign-off mean / own latest)
     - 1.372 / 1.492
     - 1.711 / 1.852
     - 1.590 / 1.784
     - 1.590 / 1.784
   * - clock skew, slow (ns, sign-off / own)
     - 0.119 / 0.095
     - 0.186 / 0.168
     - 0.231 / 0.201
     - 0.232 / 0.201
   * - port skew (ns, sign-off)
     - 0.084
     - 0.078
     - 0.069
     - 0.070
   * - die area (um2)
     - 2,289,579
     - 2,192,376
     - 2,192,376
     - 2,192,376
   * - global route over the reserved capacity
     - 18 edges, 19 tracks
     - 7 edges, 7 tracks
     - 11 edges, 11 tracks
     - run 17's (no new global route)
   * - static drop, VDD (%)
     - 0.092
     - 0.084
     - 0.083
     - 0.083

The release 1.0 own power figure is our power script run on a rebuild of the
release commit. Run 16's own NCO hold at the fast corner was not kept.

Release 1.2
-----------

Release 1.2 changes run 17's layout in metal only (run 19). The ECO stage
wires six spare cells of region ``c3_r2`` into the predictor and routes again
only the nets whose pins change, and one neighbour that the router moved to
make way. A first try rebuilt the database from the spliced DEF, which
extracted the clock wires slower (own skew 0.255 ns, hold at the fast corner
+0.056 ns); the stage now keeps the database and gives untouched nets their
wiring back in it, and every own figure equals run 17's. Run 20 adds the
stale-start term from five more spares of the same region, a spare flip-flop
among them, and routes 41 nets again, 35 whose pins change and 6 that the
router moved beside them. The release record, :doc:`release_1_2`, has the
table against release 1.1.

Release 2.0
-----------

Release 2.0 builds new base layers at 6.667 ns from release 1.2's RTL with
the changes of runs 23 to 27. Run 21 times release 1.2's own layout at the
new clock and gives the path classes that the RTL changes answer; run 22 is
the same RTL on new base layers. Runs 24 to 27 close the clock tree's spread,
the global route and the slews (:doc:`clock_tree_2_0`,
:doc:`placement_2_0`). The release record, :doc:`release_2_0`, has the table
against release 1.2.

Release 3.0
-----------

Release 3.0 puts release 2.0's netlist on a core at 60% utilization, 12.7%
less die area. Runs 28 to 30 found the place of the stack of single-port
macros, runs 31 and 32 the clock tree round it, and run 33 the setup margin
and the metal fill (:doc:`floorplan_3_0`). The release record,
:doc:`release_3_0`, has the table against release 2.0. Runs 29 to 32 stopped
at our timing with fill and were not taken to a GDS.

Release 3.1
-----------

Release 3.1 gates the register groups that held in most of their clock
edges and gives the SRAM clocks buffers in their own regions, in release
3.0's outline. Runs 34 to 36 took the new RTL through release 3.0's flow
(:doc:`power_gating_3_1`, :doc:`sram_clocks_3_1`), and run 37 closed the
clock skew and the global route (:doc:`clock_skew_3_1`). The trials that
ran on runs 34 to 37 are in those records. The global route's overflow
and the router's DRC count of runs 34 and 35 were not kept. The
release record, :doc:`release_3_1`, has the table against release 3.0.

Contrail-BHT-512
----------------

The derivative contrail_bht_512 shares the flow with ``make
CONFIG=contrail_bht_512``, on 8 threads. Run 38 took its first netlist
through release 2.0's arrangement of two north rows to global route, where
it stopped (:doc:`floorplan_512`). Its area is that of the global route's
database, since the later stages were not reached. Run 39 opened a west
channel and widened the north rows' gaps, which left no edge over, and went
on to the GDS, whose whole sign-off passed every check but the record,
which the derivative's first ``--record`` run then wrote. Run 40 kept run
38's rows on run 39's netlist as a control (:doc:`layout_512`). The release
record, :doc:`release_4_0`, compares the derivative with release 3.1.

Runs 44 to 48 laid both blocks out again from release 4.1's RTL, ``contrail_bht``
on 4 threads and the derivative on 8 (:doc:`layout_4_1`). Their figures at
global route come from the stage's own report, and runs 47 and 48 also ran
the sign-off command's layout and timing groups.

Layout of contrail_bht_512
==========================

Runs 39 and 40 took the derivative's netlist from synthesis to global route
on 8 threads, run 39 with a west channel and wider gaps in the north rows
and run 40 with run 38's rows as a control. Run 39 went on to detailed
route, clock balance, routed repair, finish, metal fill and GDS, and had the
sign-off command's slack and electrical groups. Run 38 and the rows'
arrangement are in :doc:`floorplan_512`.

.. image:: floorplan_512_run39.png
   :width: 600

The pictures are the placed DEFs of runs 39 (above) and 40 (below), cells
and macros without signal wires (``scripts/def_picture.tcl`` at 1.6 um a
pixel, made small by ``scripts/shrink_png.py``).

.. image:: floorplan_512_run40.png
   :width: 600

Netlist
-------

Since the two tops share one body, the derivative's units stand right under
``contrail_bht_512``, without run 38's ``u_core`` level. The first attempt
of run 39 read constraints that still named ``u_core.u_predictor.state_capture*``
and the other capture registers. Synthesis dropped both multicycle paths::

  Warning: [SDC-002] constraints/contrail_bht_512_func.sdc:12: set_multicycle_path: -to names nothing, so the command is dropped

and the floorplan stage stopped on ``[WARNING STA-0349] instance
'u_core.u_predictor.state_capture*' not found``. The three mode constraints,
the sign-off configuration's reset crossing and the derivative's floorplan
bad inputs now use the names without the prefix. Synthesis then gave 34,886
logic cells, against run 38's 35,379. Runs 39 and 40 share this netlist. We
did not trace the difference to run 38's netlist, whose databases no longer
match the sources.

Cause of run 38's overflow
--------------------------

We read run 38's congestion report, its route guides and the nets through
each edge over the reserved capacity, traced through buffers and inverters
to the cells at both ends.

* 135 nets pass the 82 edges about the inner gap. 68 are history write
  data, address and write enable nets, which must cross to the channel. 51
  run from the read multiplexer, which the placer put in the channel beside
  the capture registers, down to the readback word registers in the band.
  The other 16 are the capture gates' clock and enable, ``scan_en``, the
  reset and scan links.
* 11 nets pass the 27 edges along the west edge. Five are write data bits of
  the phase RAM's west end (``A_DIN[0]`` to ``A_DIN[4]``), which repair had
  buffered at the band's west end, 800 um from their registers. The others
  are a clock feed to the phase and state RAMs, ``scan_en``, two scan links
  between the predictor's and the history port's capture registers, a net
  from a phase capture register to the predictor's logic, and a reset net. Their only way up was the 4.8 um between the die edge and the
  state RAM, where a gcell column has 10 tracks after the adjustments.

Counted from the route guides at y = 870 um, the inner row's middle, 144
nets crossed the 60 um gap upright and 10 the west strip. The gap holds 8
gcell columns of at most 17 tracks after the layer adjustments, about 136.
Every net between the channel and the band must take the gap, the west
strip or the corridor, since no upright layer crosses a macro, and the
channel's east end opens into the corridor, which the soft-bit bus fills to
about 83%.

Fixes
-----

Run 39 takes both fixes that this justifies, from the core's 115 um of
width beyond what the rows need:

* A west channel of 20.16 um (42 sites, one halo) between the west core edge
  and both north rows. It opens the history channel's west end and gives the
  west nets about 58 tracks instead of 10.
* Gaps of 80.16 um (167 sites) in place of 60 um in both rows, 11 gcell
  columns instead of 8. The outer row's gap keeps the inner row's width, so
  the inner gap stays right below it, midway between the history macros
  (x 849.5 um).

Both come out of the east strip, which narrows from 89.52 to 48.96 um. The
corridor keeps its 120 um and moves 40.32 um east. The macros keep run 38's
offsets from the sites, so their pins stand on the tracks as before.

We kept the other settings after reading the reports. The write registers
stay 600 um wide and 75 um deep below the gap, since no horizontal edge
under the inner row was over (run 38's tightest area was at (705.6, 244.8)
um, in the band's south half, at 93%). The channel density stays 40%,
since the channel rows stood at 27% in run 38's placement.

Global placement and global route
---------------------------------

Cells by centre, without macros, from the placed DEFs (our own count, which
gives run 38's band 1.1 points less than its record):

.. list-table::
   :header-rows: 1

   * - area
     - run 38
     - run 40
     - run 39
   * - band under the inner row's halo, y 160.8 to 753.4
     - 60.3%
     - 60.7%
     - 61.1%
   * - history channel rows, y 984.7 to 1,024.7
     - 26.8%
     - 23.0%
     - 22.7%
   * - corridor
     - 19.4%
     - 19.6%
     - 19.4%
   * - east strip
     - 54.0%
     - 49.3%
     - 51.7% (48.96 um wide)

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 38
     - run 40 (run 38's rows)
     - run 39
   * - logic cells at synthesis
     - 35,379
     - 34,886
     - 34,886
   * - edges over after the first route
     - 134
     - 29
     - 0
   * - edges over after the first repair
     - 109
     - 32
     - 0
   * - last route
     - started over 27 tracks, no count
     - started over 2 tracks
     - 0
   * - where
     - inner gap and west edge, y 750 to 960
     - corridor beside the channel's east mouth, y 1,000 to 1,100
     - none; tightest area 89% at (590.4, 446.4) um
   * - upright nets at y = 870, gap and west strip
     - 144 and 10
     - 116 and 1
     - 109 and 6
   * - setup, slow corner (ns)
     - +0.100
     - -0.041, TNS -0.041
     - +0.302
   * - hold, fast corner (ns)
     - +0.081
     - +0.059
     - +0.059

The nets over run 40's 32 edges are mostly the soft-bit wires between the
stages (137 of 294), with stage 2's clock and scan enable, the history
capture gates' clocks and phase RAM outputs that leave the channel through
its east mouth. Across y = 1,050 um the corridor carried 523 upright nets in
run 40 and 302 in run 39, whose wider gap takes more of the history nets.

Run 39's setup endpoints under 0.5 ns at global route (slow corner), with the
two-cycle reads apart:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - endpoints
   * - two-cycle SRAM reads
     - +5.431
     - 0 of 256
   * - clock gate enables
     - +0.435
     - 1
   * - SRAM reads and writes
     - +0.345
     - 39
   * - NCO loop and other port paths
     - +0.343
     - 14
   * - pilot tracker
     - +0.318
     - 45
   * - correlator array
     - -
     - 0
   * - the rest
     - +0.302
     - 30

The stage figures gave a register skew of 0.176 ns at the slow corner and
0.076 ns at the fast one on the estimate, and two-cycle slack of +5.431 ns
(setup) and +5.985 ns (hold) at the slow corner.

Run 39 to GDS
-------------

With no edge over and setup met at global route, run 39 went on.

* Detailed route: 0 violations, 0 antenna violations, 2,550,452 um of wire
  and 332,431 vias.
* Clock balance: the routed tree started at 0.211 ns. Four rounds moved
  and the fifth moved nothing, at 0.123 ns. The first attempt stopped there
  on ``[ERROR RCX-0577] 27 faults of the layout``: trials taken back in that
  round had left 27 clock nets without detailed wires, and the loop stopped
  before routing them. A round without moves now routes such nets before it
  stops. Release 3.1's balance moves in all six rounds, and its databases
  and final DEF are unchanged by this (rebuilt and compared).
* Routed repair: ``before repair: setup 0.161 ns, hold 0.051 ns, pins over a
  slew limit 0`` and ``after repair: setup 0.351 ns, hold 0.079 ns, pins over
  a slew limit 0``, with 0 router violations. No violation was left for the
  scripted ECO stage.
* Finish: 58,606 fill cells, 0 router violations, 0 antenna violations.
* Metal fill and GDS: the final GDS holds 467,417 placed cells.

Timing with fill (``make CONFIG=contrail_bht_512 timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - skew (ns)
     - clock slew (ns)
     - data slew (ns)
     - other
   * - func, slow
     - +0.232
     - +0.257
     - 0.132
     - 0.202
     - 0.541
     - NCO loop +0.364
   * - func, fast
     - +1.883
     - +0.080
     - 0.079
     - 0.100
     - 0.188
     - NCO loop +2.027
   * - shift, slow
     - +8.897
     - +0.257
     - 0.132
     - 0.202
     - 0.541
     -
   * - shift, fast
     - +10.560
     - +0.080
     - 0.079
     - 0.100
     - 0.188
     -
   * - capture, slow
     - +6.018
     - +0.204
     - 0.132
     - 0.202
     - 0.541
     - recovery +6.261, removal +0.204
   * - capture, fast
     - +9.550
     - +0.040
     - 0.079
     - 0.100
     - 0.188
     - recovery +9.650, removal +0.040

No pin is over a limit in any mode or corner. The two-cycle reads cover all
256 capture pins in every mode, none outside, with setup slack +5.299 ns
(slow) and +10.229 ns (fast) and hold slack +5.977 and +2.179 ns in func.
The first ``make timing`` failed on ``two_cycle_setup_endpoints at shift slow
is 256 of 256 capture pins``: the summary expected shift mode to time no
capture register, but the timer times the D pins under scan_en's case
analysis too. The summary now asks for all 256 in every mode.

Other results on run 39:

* Power with fill on the workload: 18.22 mW (sequential 7.46, combinational
  5.02, clock 3.91, macros 1.84), every pin annotated. The first two
  attempts stopped because the workload's simulation lacked the bench's
  ``CONTRAIL_BHT_512`` define and the kit's 512x64 model.
* SRAM clocks: every pin fed from a clock buffer, at most 140.9 um of routed
  clock wire (the difference RAM's A_CLK); the derivative's gated-clock bad
  input is caught.
* TopMetal2: 6.00 um between the chip's lines; strict antenna deck: no
  marker; density with fill: Metal2 37.96%, Metal3 40.83%, every block
  layer within its range; the fill bad input is caught.
* Floorplan check: 25 of 25, each of the derivative's eight bad inputs
  caught (the gap blockage case first had to find the moved gap).
* Sign-off, ``signoff run signoff/contrail_bht_512.toml --only
  slack,electrical --out build/signoff/contrail_bht_512_run39``: PASS
  electrical (19 of 19 items) and PASS slack (36 of 36), setup +0.416 ns
  (func, slow) and hold +0.079 ns (fast), SIGNOFF PARTIAL.

Not run or not met
------------------

* Later, a whole sign-off of run 39 (``signoff run
  signoff/contrail_bht_512.toml``) passed every check but the record, which
  had no row of the derivative yet: skew 0.118 ns, workload power 21.02 mW,
  IR drop 0.54%, DRC, LVS and routing clean, setup +0.416 ns and hold
  +0.079 ns. The equivalence of the final netlist (EQUIVALENT, exit 0), the
  hand-off views and their checks were run after it, and are in
  :doc:`release_4_0`.
* ``make power-fill`` prints release 3.1's sign-off figure (23.05 mW, from
  runs/signoff.csv) beside the derivative's own, since that table holds no
  row of the derivative yet.

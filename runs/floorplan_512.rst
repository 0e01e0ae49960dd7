Floorplan of contrail_bht_512
=============================

The derivative holds contrail_bht with 512-entry plans, whose four
single-port memories are RM_IHPSG13_1P_512x64_c2_bm_bist, 191.34 um high
against the 256x64's 118.78 um (specification, Contrail-BHT-512). Run 38 took
its first netlist through the flow of release 3.1 with the derivative's own
settings, on 8 threads, to global route. The stack of release 3.1 does not
fit the new height, so the run uses release 2.0's two north rows beside the
corridor (specification, Floorplan of the derivative).

.. image:: floorplan_512_run38.png
   :width: 600

The picture is run 38's placed DEF, cells and macros without signal wires
(``scripts/def_picture.tcl`` at 1.6 um a pixel, made small by
``scripts/shrink_png.py``).

Run 38
------

The netlist has 35,379 logic cells (the specification's 36,000) and 573,454
um2 of cells, with 792,943 um2 of macros. The floorplan stage gave a core of
1,848.48 x 1,232.28 um at 59.99% and a width over height of 1.5000, and a die
of 1,858.08 x 1,239.84 um, 2,303,722 um2 against the specification's
2,320,000 um2. The floorplan check passed all 25 checks.

Two stages stopped on the first attempt and were mended in the scripts
before the run went on:

* The outer row stands flush with the north edge, and its halo begins 0.34
  um above a row edge. The grid stage could place no via stack on that row's
  VSS rail under the halo's edge (16 stacks). The rows' floorplan now cuts
  the part of a row beside a macro that ends less than 1 um from its halo.
* The history channel has two registers on the free clock and the tree
  builder gave them no leaf buffer, so the clock stage found no leaf in front
  of the timing RAM's clock pin. The channel's SRAM clock pins now take their
  feed from a leaf in the channel or in the upper half of the band, through
  the inner gap, with their own buffers in front of them in the channel.

Figures of func on the global route's estimate (``scripts/stage_figures.tcl``),
beside the same figures of release 3.1's global route database, which this
branch rebuilt. Power is at the constraints' default activity, not the
workload's, so only the ratio counts.

.. list-table::
   :header-rows: 1

   * - figure
     - run 38
     - release 3.1 (run 37's netlist and scripts)
   * - setup, slow corner (ns)
     - +0.100, TNS 0
     - +0.016, TNS 0
   * - hold, fast corner (ns)
     - +0.081
     - not measured
   * - register clock skew, slow and fast (ns)
     - 0.165 and 0.104
     - 0.127 at the slow corner
   * - two-cycle reads, setup slack slow and fast (ns)
     - +5.565 and +10.318, 256 endpoints each, none outside
     - none
   * - power at default activity, slow corner (mW)
     - 229.3
     - 222.6
   * - gcell edges over the reserved capacity
     - 134 after the first route, 109 after the first repair (one track each);
       the last route started over 27 tracks
     - 2, 1, then none

Setup endpoints under 0.5 ns at the slow corner, by class:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - endpoints
   * - two-cycle SRAM reads
     - +5.565
     - 0
   * - clock gate enables
     - +0.490
     - 1
   * - SRAM reads and writes
     - +0.483
     - 4
   * - NCO loop and other port paths
     - +0.166
     - 49
   * - pilot tracker
     - +0.100
     - 44
   * - correlator array
     - +0.386
     - 2
   * - the rest
     - +0.303
     - 39

Cells by centre, without macros, in the placed and the global route's DEF:

.. list-table::
   :header-rows: 1

   * - area
     - um2
     - placed
     - global route
   * - band, x 4.8 to 1,644.0, y 160.8 to 753.4
     - 971,439
     - 61.4%
     - 64.2%
   * - history channel rows, y 984.7 to 1,024.7
     - 65,558
     - 27.1%
     - 29.0%
   * - corridor, x 1,644.0 to 1,764.0
     - 147,874
     - 19.4%
     - 19.7%
   * - east strip, x 1,764.0 to 1,853.3
     - 110,018
     - 54.7%
     - 58.4%

Global route
------------

The first repair left 109 edges a track over the reserved capacity, every
one upright and between y 750 and 960 um, where nets climb from the band past
the inner row into the channel: 82 about the inner gap (x 700 to 900 um) and
27 along the die's west edge, beside the state RAM's west end (x 0 to 7 um).
The history write registers stand below the
gap and their nets pass it, and the channel's clock feeds and some scan and
capture nets take the west edge, since the rows stand flush with it. The last
incremental route started over 27 tracks of that overflow, and the router gave
no count at its end. The route overflow figure read that as 0 until it was
made to fail there. The layout is therefore not ready for detailed routing.

The core is 115 um wider than the rows need (1,848.48 against 1,733.04 um).
The next runs should judge at global route a west channel between the rows
and the west edge, which opens the history channel's west end, and a wider
spread of the history write registers about the gap.

Not run or not met
------------------

* Detailed routing and every later stage, and with them our timing with fill,
  sign-off, power with the workload, IR drop and the SRAM clock wires, were not
  run.
* The clock skew on the estimate is 0.165 ns at the slow corner. The balance
  stage, which brought release 3.1 under 0.15 ns, works on the routed wires.
* The power figure above is at default activity. Release 3.1's workload
  power is 23.05 mW by sign-off; 3.0% more would be about 23.7 mW, which is an
  estimate, not a measurement.

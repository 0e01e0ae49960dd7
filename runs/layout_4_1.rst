Layouts of release 4.1
======================

Release 4.1 mends five faults of the RTL in both blocks (specification,
Release 4.1), so both are laid out again from the new RTL with the flow of
release 4.0. Runs 44 to 48 took them to GDS, ``contrail_bht`` on 4 threads
and the derivative on 8. The derivative's layout is run 47 and
``contrail_bht``'s is run 48.

Runs 44 to 47
-------------

The first mends (commit aed6535) gave 35,200 logic cells in ``contrail_bht``
(release 3.1: 35,116) and 35,213 in the derivative (release 4.0: 35,283).
Both met timing at global route with room, and the derivative's last route
ended with no edge over the adjusted capacity. ``contrail_bht``'s did not
(run 44)::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
  global route ended: first route
  ...
  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  global route ended: second repair

Every edge over was on Metal2, beside the stack's east edge at the gain
RAM's corners (x 1,123 to 1,145 um, y 432 to 554 um), with the predictor's
capture and write-back nets and tree nets among them. The last route keeps
a Metal2 reserve only to speed detailed routing, and release 3.1 had cut it
to 0.6 for one such edge. At 0.5 the last route ended with no edge over and
the same slack (run 46, and run 47 for the derivative, whose layout did not
otherwise change).

Run 48
------

The design review of the change then found that ``contrail_bht`` could write
the history timing RAM between a read and its capture (review row M2), and
both captures now load at the read's capture edge (commit 4336b95). That one
enable moved the whole synthesis: 34,904 logic cells. The derivative's
netlist is byte for byte the same, so run 47 stands for it.

The clock tree stage first stopped on the new placement::

  Error: cts.tcl, 242 no leaf buffer with room in front of u_state_ram.g_256.u_macro/A_CLK

The placer had put the predictor channel's few registers on the ungated
clock elsewhere, so the channel held no leaf that drives a register, only
its region tree's leaf in front of the predictor's unit gate. An SRAM clock
pin whose channel holds no register leaf now takes such a leaf (commit
b88c233). The state and gain RAMs hang on it through one feed, as in run 46,
and a pin that finds a register leaf takes the same one as before.

Run 48 meets timing with fill by less at global route than run 46, and its
first route has more edges over. Its last route leaves one edge one track
over, in the upright tracks below the state RAM's clock pin, where the
macro's pins leave 4: the clock buffer's net with the tree's double spacing
and the tie nets of two BIST pins beside it. Two tries from run 48's clock
tree did not clear it, and neither went into the flow:

.. list-table::
   :header-rows: 1

   * - try
     - last route
     - first route
   * - run 48 (last Metal2 reserve 0.5)
     - 1 edge, 1 track (below the state RAM's clock pin)
     - 23 edges, 35 tracks
   * - last Metal2 reserve 0.45
     - the same edge
     - the same
   * - no double spacing on the nets from a clock buffer in front of an SRAM pin
     - 2 edges, 2 tracks (at the gain RAM's north-east corner)
     - 16 edges, 26 tracks
   * - Metal2 reserve 0.15 in the macros' halos
     - 6 edges, 7 tracks
     - 16 edges, 28 tracks

The last route starts over 3 tracks of the first repair's overflow, so the
reader of the router's log, which gave no count for such a route, now takes
the count that the router prints after rerouting round the congestion
(tools/README.rst). Detailed routing ends with no violation. The miss
stands open in signoff/pending for ``contrail_bht`` alone, and the README
lists it.

Figures
-------

Flow figures of the slow corner's setup and the fast corner's hold, in ns;
own figures with fill come from ``make timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 44
     - run 46
     - run 48
     - run 47 (derivative)
   * - logic cells at synthesis
     - 35,200
     - 35,200
     - 34,904
     - 35,213
   * - setup / hold at global route
     - +0.192 / +0.057
     - +0.192 / +0.057
     - +0.032 / +0.056
     - +0.174 / +0.064
   * - gcell edges over after the last route
     - 2 (3 tracks)
     - 0
     - 1 (1 track)
     - 0
   * - skew after the balance (ns)
     - 0.112
     - 0.102
     - 0.094
     - 0.106
   * - router's violations after detailed routing
     - 0
     - 0
     - 0
     - 0
   * - setup / hold, own with fill
     - not run
     - not run
     - +0.182 / +0.070
     - +0.205 / +0.081
   * - NCO loop setup, own with fill, slow / fast
     - not run
     - not run
     - +0.278 / +1.969
     - +0.242 / +1.994

First route
===========

The first back-end run took the placed design through the clock tree, global
route, detailed route, fill and GDS in under a minute, with no router
violation and no antenna violation. We then ran the sign-off groups that read
the layout (slack, electrical, clocks, placement, routing, antenna, grid,
macros). All passed but electrical::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_56_clk/X 9 (at most 8)
    fail port_buffers: 488 ports meet logic with no buffer or pad between: cfg_tdata[0], ...

Clock leaf fanout
-----------------

The SRAM clock pins leave the clock net while the tree is built and are then
hung on the register tree. Both pins of a two-port SRAM chose the same leaf
net, which then drove nine pins. The script now drops a leaf from the choice
once it is full. Run 8 replaced this step altogether
(record *Macro clocks*).

Port buffers
------------

No step put a buffer at the ports, so sign-off found 488 ports that meet logic
directly. We tried three placements of the buffers:

.. list-table::
   :header-rows: 1

   * - buffers put in
     - overflow at global route
     - ports still bare
   * - after the chains are stitched (run 4)
     - 24 edges, 46 tracks, at the north edge
     - -
   * - before global placement (run 5)
     - 20 edges, 22 tracks
     - ``scan_in[1]`` to ``scan_in[5]``
   * - before global placement, scan ports at their pins after stitching
       (run 6)
     - 7 edges, 9 tracks
     - none

Put in after placement, the 196 ``sb_out`` buffers all stood at their pins
along the north edge and crowded the corridor's north end. Put in before
global placement, the placer spreads them with the logic. The scan ports are
tied or open until the chains are stitched, so they get their buffers then,
one at each pin (``buffer_port`` in ``flow/place.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 6
   * - sign-off setup slack, func slow (ns)
     - 0.015
     - 0.271
   * - sign-off hold slack, fast (ns)
     - 0.013
     - 0.062
   * - electrical items passed
     - 12 of 19
     - 19 of 19
   * - cell area (um2)
     - 758,655
     - 765,163

Global route overflow
=====================

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, the global router ends every run with a few gcell edges
one or two tracks over the adjusted capacity, and none short of real tracks:
in the run recorded here, 11 gcell edges over by 12 tracks in all, each with
free real tracks (the log lines are in tools/excerpts).

Where and why
-------------

The congestion report puts these edges in two places, both on vertical
layers at the latitude of the inner north row's south edge (y of 907 to
972 um):

* the corridor's mouth, x of 1,634 to 1,685 um, between the gain RAM's east
  edge and the corridor;
* the inner row's 60 um gap, x of 792 to 849 um.

The nets on them are the history write data, address and read capture bus
(``u_history_port.history_write_data``, ``timing_capture``, ``phase_capture``)
and, in the corridor, the 196 soft-bit stage nets. The placement trial found
that the 72 write data and address registers stay in the logic band, east of
the gap (the write data register of bit 31 stands at x = 1,426 um). Their
nets to the channel therefore take the gap or, for the eastern ones, the
path round the gain RAM's east end, where they cross the corridor with the
soft-bit bus.

Two changes did not help
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - edges over, tracks over
     - what happened
   * - none (run 1)
     - 7, 8
     - corridor mouth and gap
   * - corridor halo 20 um in place of 10 (run 2)
     - 8, 9
     - the same latitude, now spread across the corridor
   * - Metal2 adjustment 0.55 (run 3)
     - 8, 8
     - capacity rose from 17 to 18 a gcell, and use from 18 to 19

The demand across that latitude matches what the router offers there, so it
fills any added track. Both settings were restored. More
``-congestion_iterations`` changed nothing, since the router stops once every
edge has free real tracks.

What we accept
--------------

Detailed routing finishes with no violation in every run, in about four
seconds, so the reserve that the adjustments keep is not needed at those
edges. The current layout (run 8) ends global routing with 14 edges 16 tracks
over the adjusted capacity and none short of tracks. Removing the overflow
needs the history write registers in or next to the channel, which the
placement trial found costs setup (-3.04 ns when forced into the channel).
This is left as it is.

Clock tree skew
===============

The tree stage asks the tree builder for a skew of 0.10 ns. Run 10 reported
0.269 ns at the slow corner and 0.109 ns at the fast one, with 1.473 ns of
insertion delay, and hold at the fast corner was 0.075 ns. We traced the
arrival at every register clock pin through the tree on run 10's routed
layout, with its extracted parasitics, and found three causes.

Where the skew came from
------------------------

* **The figure held the derates.** Our clock report took the earliest early
  arrival against the latest late one, so the 0.95 and 1.05 derates on 1.35 ns
  of insertion delay made up 0.134 ns of the 0.269 ns. Without derates the
  arrivals spread over 0.135 ns (1.268 to 1.403 ns). The tree builder and
  sign-off count skew between like arrivals (sign-off gave 0.132 ns).
* **The estimates priced clock wires above extraction, and unevenly.** The
  tree was balanced to 97 ps on the platform's per-layer RC values. On the same
  database those values put the arrivals 5 to 110 ps later than extraction,
  more on branches with long trunks, so the branches that the estimate had
  balanced came apart once the wires were extracted. The global-route
  estimate already showed 0.123 ns.
* **The SRAM clock buffers sat at the SRAM pins.** Each such buffer hangs on
  the input net of a leaf buffer near the SRAM, but it was placed at the pin,
  up to 253 um away (``u_history_phase_ram``), so that wire loaded the leaf's
  net. In the tree stage this raised the estimated skew from 0.102 to
  0.149 ns; the late registers were the history port's capture registers
  under the same net as the history RAM's buffer.

The gated branches were not a cause of their own: with the estimate as it
was, registers behind the five clock gates arrived 35 to 65 ps after the
free ones on average, and with estimates that match extraction the two means
are within 10 ps at the slow corner.

What we changed
---------------

* The tree and global-route stages load the extraction rules after the RC
  values (the router's estimate command, in tools/layout_options.tcl), so the
  estimates foretell extraction.
* Each SRAM clock buffer stands beside the leaf buffer whose input net it
  shares, as ``sg13g2_buf_8``, and drives the wire to the SRAM pin alone.
  With the leaf's own ``sg13g2_buf_4`` there the slew at ``u_state_ram``
  reached 0.236 ns.
* The clock report gives skew between late arrivals (``clock_skew_ns``) and
  keeps the old figure as ``clock_arrival_window_ns``.

Tighter limits did not help. With ``-max_skew 0.05`` and the old estimates
the tree came out at 61 ps and routed at 0.193 ns. With the new estimates a
limit of 0.05 or 0.07 ns gave the same routed skew as 0.10 ns with about
0.15 ns more insertion delay, so the limit stays at 0.10 ns. A rebalance of
the routed tree by the router's own tree repair took the skew from 138 to
130 ps and cost 100 ps of setup slack, and at global route it added 0.19 ns of
insertion delay, so neither is in the flow.

Before and after
----------------

Both layouts were timed by ``make timing`` (flow/timing.tcl on our own
extraction). Run 10 is the routed block of runs/signoff_run10.rst. Run 12 is
the flow at commit d1d2b10 from the same placement data (``build/r4``), with
the change to the scan output buffers of run 12 included. Skew is given
without derates (probe on the same parasitics) and by the report's new and
old figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10, slow
     - run 12, slow
     - run 10, fast
     - run 12, fast
   * - skew without derates (ns)
     - 0.135
     - 0.077
     - 0.055
     - 0.066
   * - ``clock_skew_ns``, late arrivals (ns)
     - 0.142
     - 0.080
     - 0.058
     - 0.069
   * - arrival window, derates included (ns)
     - 0.269
     - 0.210
     - 0.109
     - 0.123
   * - insertion delay, late arrivals (ns)
     - 1.332 to 1.473
     - 1.365 to 1.445
     - 0.537 to 0.594
     - 0.565 to 0.635
   * - mean arrival (ns)
     - 1.350
     - 1.330
     - 0.544
     - 0.563
   * - largest clock slew (ns)
     - 0.142
     - 0.161
     - 0.061
     - 0.078
   * - port registers against the mean, largest (ns)
     - 0.073
     - 0.044
     - 0.032
     - 0.041
   * - port registers, spread (ns)
     - 0.123
     - 0.071
     - 0.054
     - 0.066
   * - SRAM clock pins against the mean (ns)
     - -0.005 to 0.118
     - -0.001 to 0.115
     - -0.004 to 0.044
     - -0.004 to 0.062
   * - worst setup, func (ns)
     - 0.280
     - 0.250
     - 2.258
     - 2.303
   * - worst hold, func (ns)
     - 0.209
     - 0.235
     - 0.075
     - 0.069

The slow corner, where the port budgets bind, gained most. At the fast corner
the skew rose by 11 ps, because the tree is balanced on the slow corner's
estimates, and hold stays met after the repair's margin. The tree has 921
buffers instead of 996.

With fill
---------

Metal fill came after these runs. Fill at the kit's spacing beside and over
the clock wires added 67 to 131 ps to the arrivals at the slow corner, more
on the branches with long trunks, and took the extracted skew of the run-12
layout from 0.077 to 0.129 ns without derates. The fill step now takes fill
off the layers above and below every clock wire and keeps it 0.45 um beside
it (41,850 shapes fewer), which brought the skew back to 0.082 to 0.091 ns
with fill in trials on the same layout. Keeping fill 0.6 um beside the wires
gave 0.082 ns but left Metal2 at 34.8%, under the kit's 35%. In the closing
run 15 the report reads 0.095 ns at the slow corner and 0.073 ns at the fast
one with fill (late arrivals, derated), and sign-off, which does not see
fill, gives 0.119 ns against 0.132 ns in run 10 (runs/signoff_run15.rst).

Not done
--------

* The tree balances one corner. We found no setting that balances the fast
  corner's arrivals as well.
* The SRAM pins of ``u_history_phase_ram`` and ``u_state_ram`` still arrive
  about 0.11 ns after the mean at the slow corner, since their nearest leaf
  nets lie 160 to 250 um away. Their read paths meet setup with this.
* Sign-off's port skew rose from 0.065 to 0.084 ns between runs 10 and 15,
  and its worst hold at the fast corner, an input path, fell from 0.075 to
  0.042 ns.

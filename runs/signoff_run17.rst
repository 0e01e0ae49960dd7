Runs 16 to 18: the gated netlist
================================

Runs 16 to 18 take the release 1.1 netlist (88 clock gates, 34,474 logic
cells, :doc:`clock_gating`) from synthesis to GDS. Each ran the whole flow on
8 threads in ``build/flow`` and then the sign-off command on the result. The
outline follows from the new netlist: 1,126,582 um2 of instances give a core
of 1,802.88 x 1,202.04 um and a die of 1,812.48 x 1,209.60 um
(2,192,376 um2, release 1.0 2,289,579 um2). The minimum width of 1,718.96 um
does not bind.

Run 16
------

Run 16 is the first layout of the gated netlist with release 1.0's flow.
Every check of the sign-off command passed but ``record``, which still held
release 1.0's figures. Sign-off setup was +0.230 ns and hold +0.037 ns, and
our timing with fill gave +0.036 ns of setup at the slow corner. The worst
paths ran into the differential combiner's products and into the peak
search's clock gate, whose enable follows the 17-bit metric compare.

Run 17
------

Run 17 adds three changes to the flow:

* 270 spare cells and 306 tie cells after global placement, in 18 regions of
  a 6 x 4 grid clear of the macros, halos and corridor (Spare cells, in the
  integration notes);
* each clock gate moved to the centroid of the clock pins it drives before
  legalization, gates that clock other gates after them (every gate within
  14.9 um of its centroid, limit 20 um);
* repair with 0.15 ns of setup margin in place of 0.05 ns, since the spares
  and the moved gates had left our setup at -0.094 ns on a trial of the
  release netlist.

The first attempt stopped in the tree stage. The tree builder had built part
of the tree from inverters (its root was an ``sg13g2_inv_16``), and the walk
that finds a leaf buffer for each SRAM clock passes only buffers, so it found
none. The tree is now held to buffers. The run then passed every check of the
sign-off command but ``record``::

    PASS  slack        36 of 36 items passed, 73 s
    PASS  clocks       10 of 10 items passed, 129 s
    PASS  gatesim      16 of 16 items passed, 225 s
    PASS  rtl          7 of 7 items passed, 289 s
    PASS  lvs          11 of 11 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 339 s
    PASS  drc          3 of 3 items passed, 872 s
    FAIL  record       15 of 21 items passed, 0 s
    figures: ... die_area_um2=2.1924e+06 ... power_mw=25.3 period_ns=7.14 setup_slack_ns=0.35669 hold_slack_ns=0.064627 ...

``signoff run --record`` on the same build then wrote runs/signoff.csv.

Our timing with fill (``make timing``)::

    mode    corner    setup setup_tns     hold  hold_tns   insert     skew    port     slew      nco recovery  removal
    func    slow     0.142     0.000    0.328     0.000    1.784    0.201   0.067    0.174    0.323        -        -
    func    fast     2.314     0.000    0.094     0.000    0.736    0.111   0.044    0.082    2.314        -        -
    shift   slow     8.383     0.000    0.332     0.000    1.784    0.201   0.067    0.174        -        -        -
    shift   fast    10.374     0.000    0.094     0.000    0.736    0.111   0.044    0.082        -        -        -
    capture slow     4.403     0.000    0.328     0.000    1.784    0.201   0.098    0.174        -    4.403    1.131
    capture fast     8.910     0.000    0.094     0.000    0.736    0.111   0.054    0.082        -    8.910    0.407

Clock gates
~~~~~~~~~~~

Every gate's enable is timed at the gate (the cell's own setup and hold at
GATE), and ``flow/timing.tcl`` writes a table of all 88 gates
(``timing/MODE_CORNER.gates.txt``). At the slow corner the latest enables
are:

.. list-table::
   :header-rows: 1

   * - gate
     - enable setup (ns)
     - gate clock (ns)
     - its registers' clock (ns)
     - registers
   * - ``u_peak_search.u_peak_gate``
     - +0.142
     - 1.041
     - 1.689
     - 91
   * - ``u_record_output.g_entry[0].u_entry_gate``
     - +0.664
     - 1.002
     - 1.713
     - 128
   * - ``u_record_output.g_entry[1].u_entry_gate``
     - +0.769
     - 1.000
     - 1.699
     - 128
   * - ``u_correlator_array.u_clock_gate``
     - +0.888
     - 0.471
     - 1.669
     - 168

A gate's clock leads its registers' by up to 1.198 ns (the array's unit gate,
which feeds 36 group gates). Enable hold is at least +0.313 ns at the fast
corner. Hold between gated and ungated registers at the fast corner is
+0.106 ns from gated to ungated, +0.455 ns from ungated to gated and
+0.094 ns between gated registers, so the worst hold of the block lies
between gated registers.

The tree builder balanced the gated branches against the rest on average:
the late arrivals at the slow corner have means of 1.683, 1.678 and
1.682 ns at registers behind no gate, one gate and two gates. The spread
grew, from 0.095 ns in release 1.0 to 0.201 ns (our measure, with derates)
and 0.231 ns by sign-off. The tree builder reported 138 ps of its own skew
(release 1.0: 93 ps). Smaller sink clusters, a lower skew limit, a larger
slew aim and a set buffer distance gave 138 to 161 ps on the same placement,
so none was taken. The spread costs setup where a port budget meets an early
register: the NCO loop's worst path starts at ``smp_in_tvalid``, counts from
the mean arrival, and ends at a phase register clocked 0.14 ns before it,
which is why the NCO loop slack at the slow corner fell from +0.568 to
+0.323 ns.

Run 18
------

Run 18 let the tree builder use inverters again and taught the SRAM clock
walk to pass them, keeping only buffers whose input carries the clock
uninverted. The builder's own skew fell to 103 ps and our setup with fill
rose to +0.236 ns (NCO loop +0.517 ns), but sign-off's hold at the fast
corner fell to +0.010 ns, its skew rose to 0.266 ns and its port skew to
0.106 ns. We kept run 17.

Review row 11
-------------

The 72 history write and address registers sit in the logic band south of
the gain RAM (x 1,202 to 1,476 um, y 680 to 850 um), not in the channel
between the north rows. Global routing ends 11 gcell edges 11 tracks over
the capacity that its layer adjustments reserve, none short of real tracks.
After repair the congestion report lists two edges, both at the corridor's
mouth (x 1,642 to 1,692 um, y 886 to 893 um), and none in the inner row's
gap, which 68 routed nets cross. Detailed routing is clean. Row 11 stays open
as in release 1.0, with fewer edges (18 there).

Own checks
----------

All passed on run 17's layout, and each bad input failed its check: the
floorplan check (with the new spare and clock gate items), the timing cases
(the capture case included), the test enable check on the final netlist,
TopMetal2, the strict antenna deck, fill, density, the views checks, the
four-state reset check, the scan trace and shift simulation on the final
netlist, the checkers' bad inputs and the gate latencies (pilot 17 cycles,
pass-through 2 cycles, on the final netlist). ``make power-fill`` gave
21.08 mW on the filled extraction against sign-off's 25.30 mW without fill.

Not done
--------

* The clock spread of release 1.0 was not recovered (see above).
* Our power figure is 4.2 mW under sign-off's, nearly all of it in the
  sequential cells' internal power. We have not found the cause, and the
  sign-off figure is the one we report against the target.

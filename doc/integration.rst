Contrail-BHT integration notes
==============================

These notes are for the owner of the demodulator top who places
``contrail_bht``. Function and ports are in the specification (doc/plan.rst)
and the interface document (doc/interface.rst).

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/flow/views``. None of them is kept under version control.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``contrail_bht.gds``
     - layout, kit cells and SRAM macros merged
   * - ``contrail_bht.lef``
     - abstract: outline, 627 pins, supply pins VDD and VSS on TopMetal1, obstructions
   * - ``contrail_bht.v``
     - final netlist, with the scan chains and the clock tree
   * - ``contrail_bht_slow.spef``, ``contrail_bht_fast.spef``
     - parasitics of the final layout, slow and fast corner
   * - ``contrail_bht_slow.lib``, ``contrail_bht_fast.lib``
     - timing views at 1.08 V 125 C and 1.32 V -40 C, each written in a session of its own from constraints without a driving cell, so that the fast view keeps its own clock-to-output times
   * - ``contrail_bht_func_slow.sdc``, ``contrail_bht_func_fast.sdc``
     - plain constraints of mode ``func`` at each corner, every port delay a number against ``clk``
   * - ``contrail_bht_shift_slow.sdc``, ``contrail_bht_shift_fast.sdc``
     - plain constraints of mode ``shift`` at each corner
   * - ``sb_pin_order.csv``
     - the soft-bit bus pin order: bit, x position, south and north pin, layer

Outline and pins
----------------

The die is 1,852.32 x 1,236.06 um with the core 1,842.72 x 1,228.50 um inside
it. Samples in, configuration, clock, reset and scan pins are on the west edge
on Metal3. Samples out and records are on the east edge on Metal3. ``sb_in`` is
on the south edge and ``sb_out`` on the north edge, both on Metal4, in the
decoder's bit order with bit 0 westmost. Bit ``i`` of both sits at the same x,
``1657.44 + 0.48 i`` um, inside the 120 um soft-bit corridor, so the bus can
run straight across the block. The corridor holds no macro.

Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1
straps, running north-south every 100 um. The chip is expected to cross them
with TopMetal2 straps running east-west every 100 um in VDD and VSS pairs, the
first pair's middle 50 um above the die's south edge. Each line is 10 um wide
and 6 um from its partner, with VDD to the south. The block's drop analysis
feeds the grid only at the middles of those lines where they cross the
TopMetal1 straps. The block draws no TopMetal2.

Because the lines are wider than 5 um and run side by side across the die,
the kit's rule TM2.bR asks for 5 um between them. ``make check-topmetal2``
draws the pairs over the final GDS and measures the closest wide lines (6 um
apart in run 10); a pair geometry with a 2 um gap is its bad input and
fails.

The LEF abstract carries no antenna figures. Every input pin, ``clk``
included, has an antenna diode beside the first cell it drives, so a long wire
of the chip's into a pin is protected inside the block. Every output pin is
driven by a buffer inside the block, whose drain protects the chip's gates on
that net.

Clock and reset
---------------

``clk`` is the only clock. The tree inside the block has an insertion delay of
about 1.38 ns at the slow corner (sign-off mean) and 0.6 ns at the fast one;
the port budgets count from the mean arrival at the registers, so the chip's
clock should reach ``clk`` with the latency the top's own registers see, less
this figure. ``rst_n`` is asynchronous and is synchronized inside the block;
it must be held low for at least 4 cycles.

Timing at the ports
-------------------

The block meets the specification's port budgets in mode ``func``: inputs
3.2 ns (samples), 2.9 ns (configuration), 3.6 ns (``rec_tready``) and 3.9 ns
(``sb_in``), outputs 3.6 ns, all against 7.14 ns, with inputs driven by
``sg13g2_buf_4`` and outputs loaded with 20 fF. In mode ``shift`` every port
has 8 ns against 20 ns. Every port has a buffer inside the block.

Constraints for the chip
------------------------

The block's own constraints source the sign-off helper and place every port
budget at the clock arrival of the register nearest the mean (the reference
register, named by ``-reference_pin``), so that the budgets follow the clock
tree. The chip's
timer can read neither. ``make views`` therefore times each mode at each
corner on the final layout and writes its constraints out again as plain SDC.
The files hold the clock, its uncertainty, the derates, the case analysis,
drivers and loads, the port delays and the reset exceptions, each exception and
constant with its reason. They source no file and name no path.

Every port delay counts from the clock edge at ``clk``:

* an input delay holds the reference register's late clock arrival in
  ``-max`` and its early arrival in ``-min`` (1.418 and 1.283 ns at the slow
  corner, 0.571 and 0.517 ns at the fast one)
* an output delay is taken back from the flow's required time, so it also
  gives back the clock path that the launching register shares with the
  reference register, which the flow credits (44.5 ps at the slow corner, 16.9
  to 42.9 ps at the fast one)

Because these arrivals differ by corner, each corner has its own file, to be
read with that corner's Liberty and parasitics.

The session's ``write_sdc`` serves only as the list of what was read. It
writes the derates without a delay type, which other timers take as a derate
of the timing checks too, so the files name ``-cell_delay -net_delay`` as the
constraints do. It also drops every comment and writes each port on a line
of its own (about 1,900 lines in mode ``func``). The files copy the reasons
from the constraints and list ports by bus.

``make check-view-constraints`` reads each delivered SDC in a fresh session on
the delivered netlist and parasitics with the kit's Liberty. Worst setup and
hold must match the flow's timing, and the setup and hold slack of every port
at both edges must match the flow's own session, within 1 ps. From the routed
layout of run 10:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup, flow (ns)
     - worst setup, delivered SDC (ns)
     - worst hold, flow (ns)
     - worst hold, delivered SDC (ns)
     - largest port slack difference (ps)
   * - func
     - slow
     - 0.280
     - 0.280
     - 0.209
     - 0.209
     - under 0.1
   * - func
     - fast
     - 2.258
     - 2.259
     - 0.075
     - 0.075
     - under 0.1
   * - shift
     - slow
     - 8.486
     - 8.486
     - 0.249
     - 0.249
     - under 0.1
   * - shift
     - fast
     - 10.442
     - 10.442
     - 0.075
     - 0.075
     - under 0.1

The flow's figures are rounded to 1 ps in its timing summary. They are not the
sign-off figures of Figures for the top, because sign-off extracts the
parasitics afresh. With ``set_propagated_clock`` taken out of the func slow
file (the bad input in tests/cases), worst setup reads -0.856 ns and the check
fails.

Liberty views against the flat block
------------------------------------

The Liberty views are written one corner a session from the ``func``
constraints without ``set_driving_cell``. ``make check-view-liberty`` times
the block at its ports twice at each corner, one session each: flat, from the
delivered netlist and parasitics, and through the view, on a top that holds
the block as one instance. Both sessions see the chip's clock edge reach
``clk`` at time zero, inputs with no driver, 20 fF on every output, the case
analysis of ``func``, zero port delays against ``clk`` and no uncertainty. The
chip's own clock latency at ``clk`` (see Clock and reset) moves launch and
capture alike and drops out of every figure. Setup and hold of an input are
read from its slack and clock-to-output from the output's arrival, rising and
falling each.

The views carry the block's derates in their setup, hold and clock tree arcs
but give clock-to-output at nominal delay, with the early arcs within 3 ps of
the late ones. The chip's cell-delay derate of 5% early and late, as the
block's constraints set it, must therefore cover the block instance too. It
changes only the delay arcs of the views. The check applies it to the views,
and fails on a difference over 5 ps, on a port that has timing on one side
only, or on a port that it cannot read.

Largest difference between the views and the flat block, in ps, from the
routed layout of run 10:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
     - clock-to-output, slow
     - clock-to-output, fast
     - clock-to-output without the derate, slow
     - clock-to-output without the derate, fast
   * - ``smp_in_``
     - 22
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     -
     -
     -
     -
   * - ``cfg_``
     - 35
     - 2.0
     - 1.0
     - under 0.1
     - under 0.1
     - 1.5
     - 1.1
     - 107.8
     - 42.3
   * - ``smp_out_``
     - 26
     -
     -
     -
     -
     - 1.4
     - 1.1
     - 98.6
     - 39.5
   * - ``rec_``
     - 130
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 1.6
     - 1.2
     - 122.8
     - 47.7
   * - ``sb_in``
     - 196
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     -
     -
     -
     -
   * - ``sb_out``
     - 196
     -
     -
     -
     -
     - 2.2
     - 1.4
     - 116.0
     - 44.6
   * - ``scan_``
     - 18
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 2.5
     - 1.6
     - 168.5
     - 63.5
   * - ``rst_n``
     - 1
     - under 0.1
     - under 0.1
     - no arc in the view
     - no arc in the view
     -
     -
     -
     -

Notes on the table:

* Without the derate, the late clock-to-output of each view is 5% shorter
  than the flat block's and the early one 5% longer. On 2.0 to 3.5 ns at the
  slow corner the largest difference of a group lies between 97.5 and
  168.5 ps, and on 0.8 to 1.3 ns at the fast corner between 38.6 and 63.5 ps.
  It would hide that much setup and hold at the chip's registers.
* With the derate, what remains is at most 2.5 ps. It lies in the views' own
  table values and in the linear interpolation of their load tables at
  20 fF.
* The view of ``rst_n`` has its recovery arc, which matches the flat block,
  and no removal arc, because the constraints set the hold of ``rst_n``
  false. The flat block needs ``rst_n`` to rise no earlier than 0.609 ns
  after the clock edge at the slow corner and 0.267 ns at the fast one.
  Release is resynchronized inside the block, so the chip need not time it.
* ``scan_en`` and ``scan_mode`` are constant in ``func`` and have no timing on
  either side. The views hold mode ``func`` only, so shift timing of the scan
  ports is in the shift constraints and not in the views.

A copy of the slow view with the setup of ``sb_in[5]`` set to 1 ns at the
table's first point (the bad input in tests/cases) fails the check by
1,144.5 ps.

Figures for the top
-------------------

From the routed layout of run 10 (runs/signoff_run10.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - NCO loop setup slack (ns)
     - 0.426
     - 2.382
   * - NCO loop hold slack (ns)
     - 0.512
     - 0.178
   * - worst setup slack, func (ns, sign-off)
     - 0.345
     - 2.236
   * - worst hold slack, func (ns, sign-off)
     - 0.204
     - 0.075

The testbench measured on the final netlist a pilot correction latency of 17
cycles (bound 21) and a pass-through latency of exactly 2 cycles. Power on the
workload is 32.9 mW at the typical corner and the block's own static drop is
0.083%, which leaves nearly all of the 3% budget per rail to the chip's grid.

Metal fill
----------

The block is filled on every layer it owns (Activ, GatPoly, Metal1 to
TopMetal1), so the chip's DRC can pass over it unchanged. TopMetal2 is the
chip's layer and the block draws nothing on it, fill included. The chip's fill
step should take the block's outline as a keep-out on every other layer.

Fill is added in two steps after routing:

* ``make fill`` runs ``density_fill`` on a copy of the final database
  (``fill.odb``, ``fill.def``) with the platform's fill rules less TopMetal2.
  On Metal1 to Metal5 we use the kit's own spacing of 0.42 um to wires and to
  other fill (MFil.b, MFil.c) with shapes of 5 x 2, 2 x 1 and 1 x 1 um, because
  the platform's 1.0 um to wires and 1.2 um between shapes left Metal2 and
  Metal3 near 30%. TopMetal1 keeps the platform's 10 x 5 um shapes, 3 um apart
  and 4.9 um from the straps. Metal fill stays inside the core, at least
  3.78 um from the die edge.
* The GDS step copies that fill into the top cell as plain rectangles and
  then draws Activ and GatPoly fill outside every cell and macro outline, at
  least 1.1 um inside the die edge. Activ tiles are 4.6 um square and 1.0 um
  apart, GatPoly tiles 5.0 x 1.4 um and 1.0 um apart. Both keep the kit's
  AFil and GFil spacings to the front-end layers, and GatPoly fill also keeps
  1.1 um from Activ fill.

All fill is on the kit's filler datatype (22), and nothing is drawn over a
cell. The stage settings are in the FILL part of the flow settings. A DEF
whose fill holds a polygon (the bad input in tests/cases) must fail the GDS
step's reader, which ``make check-fill`` shows.

Densities
~~~~~~~~~

The kit's density deck on the GDS of run 10, without fill and with the fill
steps added:

.. list-table::
   :header-rows: 1

   * - layer
     - without fill
     - with fill
     - kit's rule
   * - Activ
     - 33.31%
     - 36.47%
     - 35% to 55% (AFil.g, AFil.g1)
   * - GatPoly
     - 21.71%
     - 22.05%
     - at least 15% (GFil.g)
   * - Metal1
     - 27.87%
     - 43.44%
     - 35% to 60% (M1.j, M1.k)
   * - Metal2
     - 16.14%
     - 37.20%
     - 35% to 60% (Mn.j, Mn.k)
   * - Metal3
     - 19.08%
     - 38.33%
     - 35% to 60%
   * - Metal4
     - 16.33%
     - 49.99%
     - 35% to 60%
   * - Metal5
     - 13.42%
     - 55.78%
     - 35% to 60%
   * - TopMetal1
     - 8.00%
     - 38.12%
     - 25% to 70% (TM1.c, TM1.d)
   * - TopMetal2
     - 0.00%
     - 0.00%
     - the chip's layer (TM2.c asks for 25%)

With fill, no 800 um window breaks a local rule (AFil.g2, AFil.g3, MFil.h,
MFil.k), and the only marker left is TM2.c. Every layer of the block reaches
its density inside the block. Activ has the least room, because fill can go
only into the 179,000 um2 that no cell or macro covers.

The sign-off command's LVS and DRC ran on the filled GDS with its density
rules turned on for that run. LVS passed, and DRC found no marker but TM2.c.
The sign-off configuration therefore leaves the density rules off. In their
place ``make density`` runs the kit's density deck on the final GDS and fails
on a layer of the block out of its range or on any marker but those of
TopMetal2 (TM2.c, Slt.i_TM2), which it lists. Run on the GDS before fill, it
fails. ``make check-topmetal2`` and ``make antenna-strict`` also pass on the
filled GDS.

Timing with fill
~~~~~~~~~~~~~~~~

The layout tool's extraction sees the fill in the database. On the filled
database of run 10 the total net capacitance rose from 407.4 to 448.8 pF
(10.2%), by 6.7% on the median net and 16.8% at the 90th percentile. The
sign-off command's own extraction does not see fill shapes (397.6 pF with and
without them), so its slack is that of the block without fill, and the
figures below come from our own extraction of ``fill.odb`` and our timing
script, with the same corner scaling as the flow.

.. list-table::
   :header-rows: 1

   * - mode
     - figure (ns)
     - without fill
     - with fill
   * - ``func``
     - worst setup, slow corner
     - 0.280
     - 0.201
   * - ``func``
     - worst hold, fast corner
     - 0.075
     - 0.076
   * - ``func``
     - NCO loop setup, slow corner
     - 0.426
     - 0.386
   * - ``func``
     - clock insertion, slow corner
     - 1.473
     - 1.626
   * - ``shift``
     - worst setup, slow corner
     - 8.486
     - 8.446
   * - ``shift``
     - worst hold, fast corner
     - 0.075
     - 0.076

No slew, capacitance or fanout limit is broken with fill at either corner.

Test
----

Scan has 8 chains of 702 or 703 flip-flops from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and ``scan_mode`` high at up to
50 MHz. ``scan_mode`` hands ``rst_n`` to every reset directly. The SRAMs are
disabled while ``scan_en`` is high and their BIST ports are tied off, so the
chip has no memory BIST path into this block.

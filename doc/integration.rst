Contrail-BHT integration notes
==============================

These notes are for the owner of the demodulator top who places
``contrail_bht``. Function and ports are described in *Contrail-BHT
specification* and *Contrail-BHT interface*.

The figures in these notes come from run 15, the closing layout, unless a
sentence names another run. Run 15 is ``make signoff`` from an empty build
folder at commit 02fd167. It gave SIGNOFF PASS, and all of our checks in it
passed (record *Run 15: clock tree, fill and closing sign-off*). Timing
figures are of two kinds, and each is marked. Sign-off figures come from the
sign-off command, whose extraction does not see the metal fill. Our figures
come from our extraction of the filled layout and the flow's timing script
(``make timing``). The delivered parasitics, Liberty views and plain
constraints are made from the same extraction.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/flow/views``. None of them is kept under version control.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``contrail_bht.gds``
     - layout, kit cells and SRAM macros merged, with the metal, Activ and GatPoly fill
   * - ``contrail_bht.lef``
     - abstract: outline, 627 pins, supply pins VDD and VSS on TopMetal1, obstructions
   * - ``contrail_bht.v``
     - final netlist, with the scan chains and the clock tree
   * - ``contrail_bht_slow.spef``, ``contrail_bht_fast.spef``
     - parasitics of the filled layout, slow and fast corner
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

The pins of the final layout of run 15, by edge and layer:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - Metal3
     - 77
     - ``smp_in_tdata[19:0]``, ``smp_in_tuser``, ``smp_in_tvalid``,
       ``cfg_tdata[31:0]``, ``cfg_tlast``, ``cfg_tvalid``, ``cfg_tready``,
       ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
   * - east
     - Metal3
     - 156
     - ``smp_out_tdata[23:0]``, ``smp_out_tuser``, ``smp_out_tvalid``,
       ``rec_tdata[127:0]``, ``rec_tvalid``, ``rec_tready``
   * - south
     - Metal4
     - 196
     - ``sb_in[195:0]``
   * - north
     - Metal4
     - 196
     - ``sb_out[195:0]``
   * - die
     - TopMetal1
     - 2
     - ``VDD``, ``VSS`` (the north-south straps)

The soft-bit pin order is written by the pin stage of the flow (flow/pins.tcl)
as ``sb_pin_order.csv`` and delivered with the views.

Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1
straps, running north-south every 100 um. The chip is expected to cross them
with TopMetal2 straps running east-west every 100 um in VDD and VSS pairs, the
first pair's middle 50 um above the die's south edge. Each line is 10 um wide
and 6 um from its partner, with VDD to the south. The block's drop analysis
feeds the grid only at the middles of those lines where they cross the
TopMetal1 straps. The block draws no TopMetal2.

Because the lines are wider than 5 um and run side by side across the die,
the kit's rule TM2.bR asks for 5 um between them. ``make check-topmetal2``
draws the pairs over the final GDS and measures the closest wide lines. On
run 15 they are 6.00 um apart over a 2,052.3 um run. A pair geometry with a
2 um gap is its bad input and fails.

The LEF abstract carries no antenna figures. Every input pin, ``clk``
included, has an antenna diode beside the first cell it drives, so a long wire
of the chip's into a pin is protected inside the block. Every output pin is
driven by a buffer inside the block, whose drain protects the chip's gates on
that net. In the final netlist of run 15 each output pin's net holds only its
buffer and the pin, the eight ``scan_out`` pins included.

Clock and reset
---------------

``clk`` is the only clock. The port budgets count from the mean clock arrival
at the block's registers, so the chip should deliver its clock to ``clk``
earlier than to the top's registers by the block's insertion delay. In other
words, the latency at ``clk`` should be the latency of the top's registers
less the mean arrival below, about 1.37 ns at the slow corner and 0.6 ns at
the fast one. The delivered constraints and Liberty views carry the exact
arrivals (see Constraints for the chip), so the chip's timer can check the
choice.

.. list-table::
   :header-rows: 1

   * - mean clock arrival at the registers, run 15 (ns)
     - slow corner
     - typical corner
     - fast corner
   * - sign-off, without fill
     - 1.372
     - 0.892
     - 0.614
   * - our timing, with fill
     - 1.366
     -
     - 0.578

The two rows come from different extractions, and our timing takes the mean
over the middle of each register's early and late arrival. On the unfilled
layout our timing gives 1.330 ns at the slow corner, so fill adds 36 ps
there (see Timing with fill).

``rst_n`` is asynchronous and is synchronized inside the block. It must be
held low for at least 4 cycles.

Timing at the ports
-------------------

The block meets the specification's port budgets in mode ``func``: inputs
3.2 ns (samples), 2.9 ns (configuration), 3.6 ns (``rec_tready``) and 3.9 ns
(``sb_in``), outputs 3.6 ns, all against 7.14 ns, with inputs driven by
``sg13g2_buf_4`` and outputs loaded with 20 fF. In mode ``shift`` every port
has 8 ns against 20 ns. Every port has a buffer inside the block. On run 15
these budgets are met at both corners, by sign-off and by our timing with
fill (see Figures for the top).

Constraints for the chip
------------------------

The block's own constraints source the sign-off command's SDC procedures and
place every port budget at the clock arrival of the register nearest the mean
(the reference register, named by ``-reference_pin``), so that the budgets
follow the clock tree. The chip's timer can read neither. ``make views``
therefore times each mode at each corner on the filled layout and writes its
constraints out again as plain SDC. The files hold the clock, its uncertainty,
the derates, the case analysis, drivers and loads, the port delays and the
reset exceptions, each exception and constant with its reason. They source no
file and name no path.

Every port delay counts from the clock edge at ``clk``:

* an input delay holds the reference register's late clock arrival in
  ``-max`` and its early arrival in ``-min``
* an output delay is taken back from the flow's required time, so it also
  gives back the clock path that the launching register shares with the
  reference register, which the flow credits

On run 15 these figures are:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register
     - late arrival (ns)
     - early arrival (ns)
     - output credit (ps)
   * - slow
     - ``u_record_output.fifo_data[84]``
     - 1.435
     - 1.298
     - 41.9 to 136.6, in four groups of outputs
   * - fast
     - ``u_correlator_array.accumulator_quadrature[12][4]``
     - 0.607
     - 0.549
     - 18.4 on every output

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
at both edges must match the flow's own session, within 1 ps. The flow's
figures here are our timing of the filled layout of run 15:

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
     - 0.155
     - 0.155
     - 0.234
     - 0.234
     - under 0.1
   * - func
     - fast
     - 2.289
     - 2.289
     - 0.068
     - 0.068
     - under 0.1
   * - shift
     - slow
     - 8.628
     - 8.628
     - 0.234
     - 0.234
     - under 0.1
   * - shift
     - fast
     - 10.490
     - 10.490
     - 0.068
     - 0.068
     - under 0.1

The flow's figures are rounded to 1 ps in its timing summary. They are not the
sign-off figures of Figures for the top, because sign-off extracts the
parasitics afresh and without fill. With ``set_propagated_clock`` taken out of
the func slow file (the bad input in tests/cases), worst setup reads
-0.755 ns and the check fails.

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
the late ones (2.3 ps at most on run 15). The chip's cell-delay derate of 5%
early and late, as the block's constraints set it, must therefore cover the
block instance too. It changes only the delay arcs of the views. The check
applies it to the views, and fails on a difference over 5 ps, on a port that
has timing on one side only, or on a port that it cannot read.

The flat side reads the delivered parasitics, so both sides include fill.
Largest difference between the views and the flat block, in ps, on run 15:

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
     - 2.2
     - 1.7
     - under 0.1
     - under 0.1
     - 0.7
     - 0.5
     - 117.6
     - 47.0
   * - ``smp_out_``
     - 26
     -
     -
     -
     -
     - 0.8
     - 0.5
     - 106.0
     - 42.9
   * - ``rec_``
     - 130
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 1.0
     - 0.7
     - 128.9
     - 50.8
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
     - 0.8
     - 128.9
     - 50.5
   * - ``scan_``
     - 18
     - under 0.1
     - under 0.1
     - under 0.1
     - under 0.1
     - 1.8
     - 0.7
     - 173.8
     - 66.1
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

* Clock-to-output is the larger of the late and early differences of a
  group.
* Without the derate, the late clock-to-output of each view is about 5%
  shorter than the flat block's and the early one about 5% longer. On 1.8 to
  3.7 ns at the slow corner the largest difference of a group lies between
  106.0 and 173.8 ps, and on 0.7 to 1.4 ns at the fast corner between 42.9 and
  66.1 ps. It would hide that much setup and hold at the chip's registers.
* With the derate, what remains is at most 2.2 ps. It lies in the views' own
  table values and in the linear interpolation of their load tables at
  20 fF.
* The view of ``rst_n`` has its recovery arc, which matches the flat block,
  and no removal arc, because the constraints set the hold of ``rst_n``
  false. The flat block needs ``rst_n`` to rise no earlier than 0.939 ns
  after the clock edge at the slow corner and 0.413 ns at the fast one.
  Release is resynchronized inside the block, so the chip need not time it.
* ``scan_en`` and ``scan_mode`` are constant in ``func`` and have no timing on
  either side. The views hold mode ``func`` only, so shift timing of the scan
  ports is in the shift constraints and not in the views.

A copy of the slow view with the setup of ``sb_in[5]`` set to 1 ns at the
table's first point (the bad input in tests/cases) fails the check by
1,081.2 ps.

Figures for the top
-------------------

Timing on run 15, in ns. Sign-off is without fill and ours is with fill.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - worst setup slack, ``func``, sign-off
     - 0.322
     - 2.283
   * - worst setup slack, ``func``, ours
     - 0.155
     - 2.289
   * - worst hold slack, ``func``, sign-off
     - 0.235
     - 0.042
   * - worst hold slack, ``func``, ours
     - 0.234
     - 0.068
   * - worst setup slack, ``shift``, sign-off
     - 8.667
     - 10.481
   * - worst setup slack, ``shift``, ours
     - 8.628
     - 10.490
   * - worst hold slack, ``shift``, sign-off
     - 0.235
     - 0.042
   * - worst hold slack, ``shift``, ours
     - 0.234
     - 0.068
   * - NCO loop setup slack, ours
     - 0.568
     - 2.430
   * - NCO loop hold slack, ours
     - 0.493
     - 0.176
   * - clock skew, ours (spread of the late arrivals)
     - 0.095
     - 0.073
   * - port registers against the mean arrival, largest, sign-off
     - 0.082
     - 0.081
   * - port registers against the mean arrival, largest, ours
     - 0.054
     - 0.046

Sign-off's clock skew, the spread of the arrivals at all 5,627 clock pins
(SRAM pins included), is 0.119 ns at its largest over the corners. Its port
skew is at most 0.084 ns (at the typical corner), against its limit of 0.5 ns
in ``func``. The worst hold path at the fast corner runs from
``smp_in_tdata[12]`` through one buffer into ``u_sample_input``, so an input
port is where the block's hold margin is smallest. It is met with the
specification's minimum input delay of 0.

The testbench measured on the final netlist of run 15 a pilot correction
latency of 17 cycles against the specification's bound of 21, and a
pass-through latency of exactly 2 cycles, in each of the four workload runs.

Power on the workload at the typical corner, from sign-off on run 15:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - sequential cells
     - 19.34
   * - clock tree
     - 7.04
   * - combinational cells
     - 4.22
   * - SRAM macros
     - 1.69
   * - total
     - 32.29

Of the total, 23.85 mW is internal, 8.43 mW switching and 0.01 mW leakage.
The activity comes from a simulation without cell delays, so glitch power is
left out. Sign-off's power uses its parasitics without fill. Fill adds 8.6%
to the net capacitance (see Timing with fill), so the switching part could
grow by up to about 0.7 mW. We have not run power with fill.

The static drop from sign-off on run 15 is 0.092% on VDD (1.1 mV, at
``clkbuf_0_clk``) and 0.057% on VSS (0.68 mV). The analysis feeds the grid
with ideal supplies at 219 points on VDD and 228 on VSS, where the chip's
TopMetal2 lines cross the block's straps (see Outline and pins). This leaves
nearly all of sign-off's limit of 3% per rail to the chip's grid.

Metal fill
----------

The block is filled on every layer it owns (Activ, GatPoly, Metal1 to
TopMetal1), so the chip's DRC can pass over it unchanged. TopMetal2 is the
chip's layer and the block draws nothing on it, fill included. The chip's fill
step should take the block's outline as a keep-out on every other layer.

Fill is added after routing by two steps of the flow, ``make fill`` and the
GDS step:

* ``make fill`` runs ``density_fill`` on the final database and writes the
  result as ``fill.odb`` and ``fill.def``, with the platform's fill rules less
  TopMetal2. On Metal1 to Metal5 we use the kit's own spacing of 0.42 um to
  wires and to other fill (MFil.b, MFil.c) with shapes of 5 x 2, 2 x 1 and
  1 x 1 um, because the platform's 1.0 um to wires and 1.2 um between shapes
  left Metal2 and Metal3 near 30% in the fill trial on run 10's layout.
  TopMetal1 keeps the platform's 10 x 5 um shapes, 3 um apart and 4.9 um from
  the straps. Metal fill stays inside the core, at least 3.78 um from the die
  edge.
* The same step then takes fill off the clock wires. Every fill shape on the
  layer above or below a clock wire that overlaps it is removed, and so is
  every shape on the wire's own layer within 0.45 um of it, because fill there
  slowed the long trunks of the tree and raised the skew.
* The GDS step copies the remaining metal fill into the top cell as plain
  rectangles and then draws Activ and GatPoly fill outside every cell and
  macro outline, at least 1.1 um inside the die edge. Activ tiles are 4.6 um
  square and 1.0 um apart, GatPoly tiles 5.0 x 1.4 um and 1.0 um apart. Both
  keep the kit's AFil and GFil spacings to the front-end layers, and GatPoly
  fill also keeps 1.1 um from Activ fill.

All fill is on the kit's filler datatype (22), and nothing is drawn over a
cell. The stage settings are in the FILL part of the flow settings. Our
extraction reads ``fill.odb``, so the delivered parasitics, the Liberty views,
the plain constraints and our timing all include fill. A DEF whose fill holds
a polygon (the bad input in tests/cases) must fail the GDS step's reader,
which ``make check-fill`` shows.

The fill of run 15 is listed below, from the fill step's report and the GDS
step's log. The clock keep-out removed 41,850 of the 551,639 metal shapes
that ``density_fill`` drew.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - area (um2)
   * - Activ
     - 3,410
     - 72,156
   * - GatPoly
     - 1,090
     - 7,630
   * - Metal1
     - 52,602
     - 340,396
   * - Metal2
     - 104,279
     - 455,428
   * - Metal3
     - 83,952
     - 400,902
   * - Metal4
     - 101,659
     - 648,697
   * - Metal5
     - 155,422
     - 910,921
   * - TopMetal1
     - 11,875
     - 593,750

Densities
~~~~~~~~~

The kit's density deck on the GDS of run 15, before fill (the merged GDS)
and as delivered:

.. list-table::
   :header-rows: 1

   * - layer
     - without fill
     - with fill
     - kit's rule
   * - Activ
     - 33.28%
     - 36.43%
     - 35% to 55% (AFil.g, AFil.g1)
   * - GatPoly
     - 21.79%
     - 22.12%
     - at least 15% (GFil.g)
   * - Metal1
     - 27.82%
     - 42.68%
     - 35% to 60% (M1.j, M1.k)
   * - Metal2
     - 16.16%
     - 36.05%
     - 35% to 60% (Mn.j, Mn.k)
   * - Metal3
     - 18.96%
     - 36.47%
     - 35% to 60%
   * - Metal4
     - 16.24%
     - 44.58%
     - 35% to 60%
   * - Metal5
     - 13.34%
     - 53.12%
     - 35% to 60%
   * - TopMetal1
     - 8.00%
     - 33.93%
     - 25% to 70% (TM1.c, TM1.d)
   * - TopMetal2
     - 0.00%
     - 0.00%
     - the chip's layer (TM2.c asks for 25%)

With fill, the only marker left is TM2.c, which belongs to the chip's layer.
Without fill, the deck also marks the window rules of Metal2 to Metal5
(M2Fil.h to M5Fil.h, 12 markers each) and the global rules of every layer
but GatPoly. Every layer of the block reaches its density inside the block.

The margins are small on three layers. Activ is 1.43 percentage points above
its minimum, Metal2 1.05 and Metal3 1.47. Activ fill can go only where no cell
or macro lies, and the clock keep-out takes metal fill away along every clock
wire. A change that adds clock wire or cells could therefore bring one of
these layers under its minimum, and ``make density`` must be run again on any
new layout.

``make density`` runs the kit's density deck on the final GDS and fails on a
layer of the block out of its range or on any marker but those of TopMetal2
(TM2.c, Slt.i_TM2), which it lists. On run 15 it passed on the final GDS and
failed on the GDS before fill, as it must. The sign-off command leaves the
density rules off, because TM2.c fails on the block alone. Its DRC and LVS
ran on the filled GDS of run 15 and passed. We ran the sign-off command's DRC
with the density rules on only in the fill trial on run 10's layout, where it
found no marker but TM2.c. ``make check-topmetal2`` and ``make antenna-strict``
also pass on the filled GDS of run 15.

Timing with fill
~~~~~~~~~~~~~~~~

Our extraction sees the fill in the database. The sign-off command's
extraction does not see it, since it reads the routed DEF, which holds no
fill. Its slack is therefore that of the block without fill. To measure what
fill costs, we also extracted run 15's final database without fill, with the
same extraction and corner scaling as the flow, and timed it with the flow's
timing script at both corners in both modes. On the nominal parasitics the
total net capacitance rose with fill from 400.6 to 434.9 pF (8.6%), by 5.4% on
the median net and 14.9% at the 90th percentile.

.. list-table::
   :header-rows: 1

   * - mode
     - figure (ns), our timing on run 15
     - without fill
     - with fill
   * - ``func``
     - worst setup, slow corner
     - 0.250
     - 0.155
   * - ``func``
     - worst hold, fast corner
     - 0.069
     - 0.068
   * - ``func``
     - NCO loop setup, slow corner
     - 0.594
     - 0.568
   * - ``func``
     - mean clock arrival, slow corner
     - 1.330
     - 1.366
   * - ``func``
     - clock skew (late arrivals), slow corner
     - 0.080
     - 0.095
   * - ``shift``
     - worst setup, slow corner
     - 8.654
     - 8.628
   * - ``shift``
     - worst hold, fast corner
     - 0.069
     - 0.068

Fill costs 95 ps of setup and adds 15 ps of skew at the slow corner. No slew,
capacitance or fanout limit is broken with fill at either corner. The unfilled
extraction was run by hand for these notes and is not part of the flow, so
``make timing`` does not reproduce its column.

Test
----

Scan has 8 chains of 702 or 703 flip-flops from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and ``scan_mode`` high at up to
50 MHz. ``scan_mode`` hands ``rst_n`` to every reset directly. The SRAMs are
disabled while ``scan_en`` is high and their BIST ports are tied off, so the
chip has no memory BIST path into this block.

On run 15 the chain trace found 8 chains of 702 to 703 flip-flops, 5,617 in
all, and a shift simulation saw every pattern bit at its scan output after
1,470 shifts. Both read the placed netlist. The final netlist, with the clock
tree and the repair buffers, was not simulated in shift. Its shift paths are
covered by the ``shift`` timing above. The sign-off command's equivalence
checks ran only with ``scan_en`` and ``scan_mode`` low and left the
``scan_out`` pins out.
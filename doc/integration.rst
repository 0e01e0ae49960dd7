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
   * - ``contrail_bht_func.sdc``, ``contrail_bht_shift.sdc``
     - the block's constraints for the two modes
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

The block carries no metal fill. On its own it stays under the kit's minimum
densities (Metal1 27.9%, Metal2 to Metal5 13% to 19%, TopMetal1 8% and Activ
33.3%, against 35%, 25% and 35%; runs/signoff_run10.rst), so the chip's fill
step must fill the block's area on every layer, keeping the kit's fill spacing
to the block's wires and macros.

Test
----

Scan has 8 chains of 702 or 703 flip-flops from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high and ``scan_mode`` high at up to
50 MHz. ``scan_mode`` hands ``rst_n`` to every reset directly. The SRAMs are
disabled while ``scan_en`` is high and their BIST ports are tied off, so the
chip has no memory BIST path into this block.

Macro clocks
============

The tree builder gives SRAMs a tree of their own, apart from the registers'.
The clock tree stage therefore takes the eight SRAM clock pins off ``clk``
before the tree is built and hangs them on the register tree after it.

Run 6: a gated leaf
-------------------

The first version chose, for each pin, the nearest clock buffer whose net
reached registers. That can be a buffer behind a clock gate. The whole
sign-off run caught it::

    FAIL  equiv        5 of 6 items passed
            fail macros: 1 of 1744 macro inputs differ from the synthesised netlist: u_state_ram.u_macro/A_CLK
    FAIL  rtl
            fail macros: 1 of 1744 macro inputs differ from the RTL: u_state_ram.u_macro/A_CLK

``u_state_ram`` had been put on ``clknet_leaf_4__00396_``, a leaf of the
predictor's gated clock, so its clock would stop with the predictor's. The
choice now walks the tree from ``clk`` through buffers only, never through a
clock gate or an inverter.

Run 7: a far leaf
-----------------

Restricted to the ungated tree, the nearest leaf with room for the state RAM
was 165 um away, and it also took the history phase RAM. The slow-corner slew
at ``u_state_ram.u_macro/A_CLK`` rose to 285 ps.

Run 8: a buffer for each macro clock
------------------------------------

Each SRAM clock pin now gets a buffer of its own, a copy of the nearest leaf
buffer of the ungated tree, driven from that leaf's input net and placed at
the pin. The SRAM clock then arrives at the registers' level of the tree and
nothing else loads its net.

.. list-table::
   :header-rows: 1

   * - figure (our timing, slow corner)
     - run 7
     - run 8
   * - worst clock-tree slew (ns)
     - 0.285, ``u_state_ram.u_macro/A_CLK``
     - 0.164, ``macro_clock_buffer_08700/A``
   * - SRAM clock against the registers' mean (ns)
     - +0.017 to +0.172
     - -0.020 to +0.135
   * - setup slack, func (ns)
     - 0.224
     - 0.263

The sign-off groups slack, electrical, clocks, placement, routing, antenna,
grid, macros, equiv, rtl, crossings and structure then all passed on run 8.

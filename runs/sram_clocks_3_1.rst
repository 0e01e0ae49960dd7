SRAM clocks in their own regions
================================

Contrail-BHT's six SRAMs take ``clk`` at eight clock pins, one on each
single-port RAM of the stack and two on each two-port RAM of the south row.
Each pin has a buffer of its own, hung on the register tree after the tree is
built. In release 3.0 that buffer stood beside the nearest leaf of the ungated
tree by distance. For the state and gain RAMs, which face the predictor
channel from above and below, that leaf stood in the band below the stack, so
their clock wires ran round the stack's west end: 1,070 and 979 um, with
0.200 ns of slew at ``u_state_ram`` ``A_CLK``, the block's worst clock slew,
against the specification's 0.23 ns (review row F7).

This trial keeps release 3.0's RTL and netlist, outline, pins, macro
placement and power grid. Its floorplan, macro, pin, grid and placed DEFs
are byte for byte release 3.0's, and only the tree stage's placement of the
SRAM clock buffers changes.

Cause
-----

The leaf was chosen by distance alone, which does not see the stack. The
predictor channel's own ungated leaves stand at its west mouth, 418 and
459 um from the two pins, because the channel's registers hang on gated
clocks. A buffer beside such a leaf would still drive over 400 um of wire to
the pin, and a buffer at the pin on the leaf's net would load that net with
the same wire, which had made every register below such a leaf 50 ps late
when the SRAM clock buffers stood at their pins.

Fix
---

* The tree stage picks the leaf only among those in the part of the core
  that the pin faces: its channel, mouths included, for the stack, and the
  band for the south row.
* A leaf within 200 um of the pin gets the pin's buffer beside it, on the
  leaf's input net, as before. The history RAMs (80 and 88 um) and the south
  row (37 to 53 um) keep this.
* A pin farther away gets its buffer just clear of its macro's halo in front
  of it, and a feed buffer beside the leaf's own driver, on that driver's
  input net, drives the buffers of all such pins. Starting one level higher
  makes up for the feed, so the SRAM clock still passes as many buffers as
  the registers' clock.

The tree stage reports::

    u_state_ram.u_macro/A_CLK from clknet_2_0_0_region_clock_net_310580, fed from above clkbuf_leaf_3_region_clock_net_310580, 459 um away
    u_gain_ram.u_macro/A_CLK from clknet_2_0_0_region_clock_net_310580, fed from above clkbuf_leaf_3_region_clock_net_310580, 418 um away
    macro_clock_feed_010601 beside clkbuf_3_1__f_region_clock_net_310580 drives macro_clock_buffer_010593/A, macro_clock_buffer_510598/A

A first version hung the feed on the leaf's own input net. At the tree
stage the predictor pair's clock then arrived at 2.06 ns, 0.19 ns after the
registers' mean, and setup repair stopped at +0.214 ns on the gain RAM's
read into ``u_predictor.gain_capture[15]``, short of its 0.35 ns margin.
With the feed one level up, that repair reached its margin (+0.367 ns)
before hold repair, and global route ended with no edge over the reserved
capacity and +0.112 ns of setup (release 3.0: +0.201 ns). Global route's
worst path, ``u_predictor.dwell_words[66]`` to ``s2_phase_step[15]``, is
internal to the predictor and carries fanout buffers of the second slew
repair. With 3 setup endpoints under 0.3 ns at global route, against 17 in
release 3.0, we routed in detail.

Results
-------

Release 3.0 is its rebuild from commit adc7723, whose final DEF equals run
33's, and its sign-off figures are those of its record. On the trial we ran
the sign-off command's slack, electrical, clocks, power, routing, antenna and
drc checks, which all passed. Own figures come from ``make timing`` and
``make power-fill`` on the filled layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - trial
   * - global route over the reserved capacity
     - 0
     - 0
   * - DRC, the router's count / the sign-off command's deck
     - 0 / passed
     - 0 / passed
   * - setup, func slow, sign-off / own with fill (ns)
     - +0.274 / +0.156
     - +0.300 / +0.230
   * - hold, fast, sign-off / own with fill (ns)
     - +0.069 / +0.072
     - +0.058 / +0.065
   * - hold, slow, own with fill (ns)
     - +0.294
     - +0.279
   * - clock skew, sign-off / own slow / own fast (ns)
     - 0.118 / 0.124 / 0.099
     - 0.133 / 0.129 / 0.098
   * - worst clock slew, own slow / fast (ns)
     - 0.200 at ``u_state_ram`` ``A_CLK`` / 0.119
     - 0.207 at ``clkbuf_leaf_0_clk/A`` / 0.122
   * - clock insertion, own slow, latest (ns)
     - 2.110
     - 2.139
   * - clock buffers on the tree / clock net wire (um)
     - 1,118 / 176,925
     - 1,118 / 175,145
   * - Metal2 and Metal3 density with fill (%)
     - 35.8, 39.0
     - 35.9, 38.9
   * - workload power, sign-off / own with fill (mW)
     - 27.74 / 23.26
     - 27.70 / 23.21
   * - clock power, sign-off (mW)
     - 5.63
     - 5.65
   * - NCO loop setup / hold, own with fill, slow (ns)
     - +0.290 / +0.378
     - +0.327 / +0.398

Each SRAM clock pin, with the routed wire from its last buffer
(``make check-sram-clocks``) and the slew and arrival after the registers'
mean from our timing with fill (func):

.. list-table::
   :header-rows: 1

   * - pin
     - wire, 3.0 / trial (um)
     - slew slow, 3.0 / trial (ns)
     - slew fast, 3.0 / trial (ns)
     - offset slow, 3.0 / trial (ns)
   * - ``u_state_ram`` ``A_CLK``
     - 1,069.7 / 37.6
     - 0.200 / 0.042
     - 0.101 / 0.018
     - +0.151 / +0.177
   * - ``u_gain_ram`` ``A_CLK``
     - 978.8 / 33.6
     - 0.177 / 0.041
     - 0.091 / 0.018
     - +0.137 / +0.177
   * - ``u_history_phase_ram`` ``A_CLK``
     - 93.3 / 93.3
     - 0.046 / 0.046
     - 0.020 / 0.020
     - +0.054 / +0.061
   * - ``u_history_timing_ram`` ``A_CLK``
     - 81.0 / 81.0
     - 0.047 / 0.044
     - 0.020 / 0.019
     - +0.055 / +0.060
   * - ``u_segment_ram`` ``A_CLK``
     - 46.6 / 46.6
     - 0.042 / 0.042
     - 0.018 / 0.018
     - +0.050 / +0.060
   * - ``u_segment_ram`` ``B_CLK``
     - 40.8 / 40.8
     - 0.041 / 0.041
     - 0.018 / 0.018
     - +0.049 / +0.059
   * - ``u_difference_ram`` ``A_CLK``
     - 43.0 / 43.2
     - 0.041 / 0.042
     - 0.018 / 0.018
     - +0.014 / +0.014
   * - ``u_difference_ram`` ``B_CLK``
     - 36.5 / 37.4
     - 0.041 / 0.041
     - 0.018 / 0.018
     - +0.016 / +0.013

Setup endpoints under 0.3 ns by class, own with fill: 27 against 75. Every
class gained, the pilot tracker most (+0.253 against +0.156 ns). Those gains
come from the repairs taking other turns on a changed layout, not from the
SRAM clocks. The SRAM class gained 0.029 ns (+0.284 ns), though its worst
path is still the gain RAM's read into ``gain_capture[15]``, whose clock now
arrives later.

Checks
------

``make check-sram-clocks`` reads the final DEF, finds each SRAM clock pin's
net and driver, walks from the driver back to ``clk`` through buffers alone,
and measures the shortest path along the routed wires from the driver's pin
to the SRAM pin. On the trial every pin passes. On release 3.0, rebuilt from
its commit, and on the trial's DEF with the state RAM's clock pin moved onto
the predictor's clock gate by the bad input in tests/cases, it fails::

    release 3.0: caught, FAIL sram clocks: u_gain_ram.u_macro/A_CLK takes 978.8 um of routed wire from macro_clock_buffer_510598, over 300 um
    release 3.0: caught, FAIL sram clocks: u_state_ram.u_macro/A_CLK takes 1069.7 um of routed wire from macro_clock_buffer_010593, over 300 um
    tests/cases/sram_clocks_gated.sed: caught, FAIL sram clocks: u_state_ram.u_macro/A_CLK is driven by u_predictor.u_clock_gate.u_cell (sg13g2_slgcp_1), which is not a clock buffer fed from clk through buffers: ...

The timing summary now lists the slew and arrival offset of every SRAM clock
pin at both corners, and fails on a report that lacks one. The timing case
with one pin missing fails on it.

A build of the committed tree from an empty build folder gave the same final
DEF byte for byte, and ``make check-floorplan`` and ``make density`` pass on
the trial.

Weaknesses and what was not run
-------------------------------

* Sign-off skew rose from 0.118 to 0.133 ns, 17 ps under the
  specification's 0.15 ns. The registers arrive about 25 ps later
  throughout (latest 2.139 against 2.110 ns by our timing), and the one
  difference we found at the tree's root is the clock balance's slew step.
  In release 3.0 it upsized the root buffer ``clkbuf_0_clk`` to
  ``sg13g2_buf_16``, but here the root's loads stayed under the 0.20 ns aim
  on the unfilled extraction, so it kept ``sg13g2_buf_8``, and its load
  ``clkbuf_leaf_0_clk/A`` now has the block's worst clock slew, 0.207 ns with
  fill. The changed routes moved that threshold. We left it as it is and did
  not trace the skew's 15 ps further.
* The predictor pair's clock arrives 0.177 ns after the registers' mean at
  the slow corner, 0.026 to 0.040 ns later than before. The feed, an
  ``sg13g2_buf_8``, hangs on a net that an ``sg13g2_buf_1`` of the predictor
  channel's small region tree drives (``clkbuf_2_0_0_region_clock_net_310580``).
  A smaller feed or a larger driver there was not tried. The reads keep
  their margin, but the gain RAM's read stays the worst SRAM path.
* Hold at the fast corner lost 0.011 ns by sign-off (+0.058 ns) and 0.007 ns
  by our timing.
* Of the sign-off command we ran slack, electrical, clocks, power, routing,
  antenna and drc. The whole sign-off, LVS, the static drop, the equivalence
  check of the final netlist, the gate-level simulations, the strict antenna
  and TopMetal2 checks, the views and their checks were not run.
* The specification's Clock tree section and review row F7 still describe
  release 3.0's choice of leaf.

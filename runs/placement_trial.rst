Placement trial
===============

The first flow run took the K = 32 netlist through floorplan, macro rows, pins,
scan swap, power grid and placement (commit 36ceabb, ``make place``). Timing is
at the slow corner with ideal clocks and placement parasitics, scan flops and
clock gates in, 5% derates and 0.21 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 1,842.7 x 1,228.5 um
   * - utilization
     - 52.1% at the floorplan, 57% after placement
   * - setup WNS / TNS
     - -0.044 ns / -0.047 ns
   * - hold WNS
     - -0.646 ns (SRAM inputs, repaired after the clock tree)
   * - pass-through density
     - stage 1 11.7%, stage 2 30.5% (limit 40%)
   * - scan
     - 5,617 flops swapped, 8 chains of 702 to 703

The worst setup path runs register to register inside the differential
combiner. WNS is within 1% of the period, inside the 5% aimed at for this
stage. The recovery path from the reset synchronizer to the pilot tracker
reaches 5.3 ns through a chain of repair buffers, which the clock tree step
must watch.

Two settings did not hold as first written. Forcing the history interface
registers into the 80 um channel took setup WNS to -3.04 ns, so the channel
only has a density limit; 127 of the 128 read capture registers still land in
it, but the 72 write data and address registers stay in the logic band, so the
plan's figure of about 142 nets leaving the channel is not met. The legalizer
also ignored the macro halos, so each halo carries a hard blockage too.

The layout picture is ``contrail_bht_placed.png``.

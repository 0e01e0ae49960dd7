Release 3.1's gates on release 3.0's layout
===========================================

Release 3.1 gates the register groups that took every clock edge and held
in most of them (specification, Workload power): the differential
combiner's five stages, the pilot tracker's CORDIC stages and correction
output, and the history port's two RAM capture registers, 13 gates over 867
bits, and it keeps the pilot tracker's symbol flags low outside a pilot
sample so that they no longer hold its unit gate open. Runs 34 to 36 took
this RTL through release 3.0's flow, outline, pins, macro placement and
power grid. Every run's floorplan check passed. The global route's
overflow and the router's DRC count of runs 34 and 35 were not kept; run
36's global route ended with 3 gcell edges over the reserved capacity, all
with free tracks, and its router DRC count was 0.

Run 34, the stage gates
-----------------------

Run 34 is the 13 gates alone. Synthesis gave 35,100 logic cells (release
3.0: 34,699) in nearly the same cell area, 568,844 against 568,689 um2,
since a gated register needs no more cells than one that loads on every
edge; the count rises by 401 and the synthesis's buffers fall by 406. Our
power with fill fell from 23.26 to 18.93 mW. The clock tree did not hold:

::

    balance round 0: skew 0.412 ns, mean 2.079 ns, cost 2.46409
    balance round 1: skew 0.202 ns, mean 2.099 ns, cost 0.23471
    balanced: skew 0.235 ns, latest 2.223 ns, earliest 1.988 ns

Our timing with fill gave 0.218 ns of skew at the slow corner (release 3.0:
0.124) and +0.097 ns of setup. The tree stage split 32 clock nets by region
against release 3.0's 16: the new gates' loads span the stack's regions,
most of all the history capture registers, which stand at their RAM's 64
output pins along the whole history channel, 860 um, some just beyond its
mouths.

Run 35, the pilot tracker's symbol flags
----------------------------------------

The analysis of release 3.0 (:doc:`power_analysis_3_0`) found that the pilot
tracker's unit gate was open in 96.7% of the workload's cycles, ``armed``
accounting for 66.0 points, and the first-symbol flag, which rests high
while the tracker is idle, for most of the rest. Run 35 adds the change that
keeps the flags low outside a pilot sample. The unit gate's open time fell
to 66.1% (sign-off activity). The sign-off command's power and clock checks
on run 35 gave 22.25 mW and a clock skew of 0.169 ns, over the 0.15 ns
target. Our power with fill read 19.52 mW, with a deeper tree (insertion
2.515 ns at the slow corner) than run 34's.

.. list-table::
   :header-rows: 1

   * - figure (own with fill unless marked)
     - release 3.0 (run 33)
     - run 34
     - run 35
     - run 36
   * - logic cells at synthesis
     - 34,699
     - 35,100
     - 35,116
     - 35,116
   * - workload power, own / sign-off (mW)
     - 23.26 / 27.74
     - 18.93 / not run
     - 19.52 / 22.25
     - 19.26 / 21.99
   * - setup, func slow (ns)
     - +0.156
     - +0.097
     - +0.010
     - +0.103
   * - hold, func fast (ns)
     - +0.072
     - +0.068
     - +0.095
     - +0.101
   * - clock skew, slow / fast (ns)
     - 0.124 / 0.099
     - 0.218 / 0.124
     - 0.170 / 0.169
     - 0.154 / 0.156
   * - clock skew, sign-off (ns)
     - 0.118
     - not run
     - 0.169
     - 0.155
   * - clock insertion, slow (ns, latest)
     - 2.110
     - 2.252
     - 2.515
     - 2.333
   * - region clock buffers
     - 16
     - 32
     - 33
     - 33

Run 36, the SRAM clocks
-----------------------

Run 36 adds the SRAM clock buffers in their own regions
(:doc:`sram_clocks_3_1`) to run 35. The whole sign-off run on it passed
every check but ``record``, whose figures still held release 3.0's power and
wire length: power 21.99 mW, setup +0.273 ns and hold +0.090 ns, clock skew
0.155 ns. That skew misses the release's 0.15 ns, and it is what the clock
work of :doc:`clock_skew_3_1` answers.

Trials
------

Each trial ran the whole flow from the synthesized netlist with one change
and was judged by our timing with fill.

.. list-table::
   :header-rows: 1

   * - trial
     - on
     - result
     - kept
   * - four clock balance rounds in place of two
     - run 34
     - balanced 0.138 ns, but 0.194 ns with fill after the routed repair,
       one data pin over its slew limit (0.641 ns)
     - no
   * - four clock balance rounds
     - run 35
     - 0.153 ns slow, 0.156 ns fast, setup +0.020 ns
     - no
   * - the history and predictor channels reach 60 um beyond their mouths
       for the region split, so that the capture registers there count as
       the channel's
     - run 35
     - other nets split differently, 35 region buffers, balance from
       0.331 ns, 0.303 ns slow with fill
     - no
   * - placement density 0.72, over the placer's least feasible density
     - run 36
     - 2 global-route edges over, skew 0.178 ns
     - no
   * - four clock balance rounds
     - run 36
     - balanced 0.101 ns, 0.129 ns slow with fill, but 0.156 ns at the fast
       corner, where the latest register is a history capture register
       (``timing_capture[49]``, 1.074 ns against 0.918 ns)
     - no

The balance stage works at the slow corner, and buffers that it adds to
early branches shrink with the cells at the fast corner while the long wires
of the capture registers' branches do not. More balancing alone therefore
does not close the skew at both corners.

The placer's least feasible density is 0.7134 for release 3.1's netlist
(0.7126 for release 3.0's). The target stays 0.70, under both, since 0.72
overflowed here as 0.72 and 0.73 did in release 3.0 (review row F8).

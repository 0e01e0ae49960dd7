Clock tree at 150 MHz
=====================

The release 2.0 flow at 6.667 ns, on release 1.2's RTL with its 88 clock
gates, gave a clock skew of 0.165 ns by sign-off and 0.151 ns at the slow
corner by our own timing with fill, against 0.119 ns in release 1.0. We
traced the late arrival at every register clock pin through the tree, by
gate, on the routed layout with our extraction and fill, and on the tree
stage's database with its placement estimate. Both layouts were built in
``build/flow`` from the same placed database, and every figure below is from
them unless a run is named.

Where the skew came from
------------------------

At the slow corner the 5,587 registers arrive between 1.570 and 1.721 ns,
with a mean of 1.647 ns. The groups sit close on average, and the spread
lies in the tails:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean (ns)
     - range (ns)
   * - behind no gate
     - 1,321
     - 1.643
     - 1.605 to 1.721
   * - behind one gate
     - 1,740
     - 1.641
     - 1.570 to 1.697
   * - behind two gates
     - 2,526
     - 1.653
     - 1.617 to 1.693
   * - SRAM clock pins
     - 8
     - 1.564
     - 1.538 to 1.580

The early tail is one pattern. Five unit gates drive both registers and
other clock gates, and in each the registers right behind the unit gate
arrive before those behind its sub-gates. The tree stage's estimate shows the
same offsets, so the builder leaves them and routing does not make them:

.. list-table::
   :header-rows: 1

   * - unit gate
     - direct registers
     - their mean (ns)
     - behind sub-gates
     - their mean (ns)
   * - ``u_correlator_array.u_clock_gate``
     - 168
     - 1.610
     - 1,212
     - 1.662
   * - ``u_predictor.u_clock_gate``
     - 357
     - 1.631
     - 481
     - 1.652
   * - ``u_pilot_tracker.u_clock_gate``
     - 331
     - 1.625
     - 64
     - 1.643
   * - ``u_record_output.u_clock_gate``
     - 9
     - 1.585
     - 647
     - 1.638
   * - ``u_register_bank.u_clock_gate``
     - 2
     - 1.591
     - 122
     - 1.653

The correlator array's direct registers (``dump_select``, the broadcast
words) are the earliest of the block, from 1.570 ns, behind ``sg13g2_buf_8``
leaves. The late tail is the north pass-through stage in the corridor
(``north_stage``, up to 1.721 ns), behind a branch that the builder delays
with an ``sg13g2_buf_1`` in the trunk (``clkbuf_3_5_0_clk``, 0.23 ns) and
ends in ``sg13g2_buf_2`` leaves of eight loads each, and a few leaves of the
history port's write words near 1.697 ns.

The other findings:

* Gate to centroid of the registers right behind it (x plus y), 84 of the
  88 gates stand within 27 um. The others are the unit gates of the record
  output (183 um, 9 registers), register bank (123 um, 2 registers) and
  pilot tracker (115 um), and the predictor's preset state gate (78 um).
  The early groups do not follow these distances, so we did not take
  placement as the cause.
* The leaf stage (leaf input to register pin) varies from 0.13 to 0.29 ns.
  ``sg13g2_buf_2`` leaves, 543 of the 1,016 tree buffers, take 0.17 to
  0.29 ns, the ``sg13g2_buf_8`` leaves 0.135 to 0.19 ns.
* The trunk runs from the port's buffer at the west edge (x 7.7 um) 1,060 um
  to ``clkbuf_leaf_0_clk``, which drives the three unit gates of the
  correlator, predictor and record output and two trunk buffers. This is
  shared by every register, so it adds 0.28 ns of insertion delay but no
  skew.
* The tree stage's estimate puts registers 38 ps later than extraction on
  average, 65 ps for those behind no gate and 26 ps for those behind two.
  Per register the two correlate at 0.67 only, but by leaf the estimate's
  tails foretell the extracted ones: leaves that it puts 60 ps or more early
  come out 30 to 70 ps early, and those 40 ps or more late come out up to
  70 ps late.
* The SRAM clock pins arrive 80 ps before the registers' mean. They do not
  count in the register skew, and we left them alone.

Changes tried
-------------

Each was built from the same placed database and timed with fill.

.. list-table::
   :header-rows: 1

   * - change
     - skew slow (ns)
     - skew fast (ns)
     - insertion slow (ns)
     - setup slow (ns)
   * - present flow
     - 0.151
     - 0.074
     - 1.721
     - -0.121
   * - tree built on the gates' output nets first, deepest gates first,
       then on the clock
     - 0.294
     - 0.099
     - 2.039
     - -0.072
   * - tree without timing (``-no_timing``)
     - 0.242
     - 0.120
     - 2.025
     - -0.158
   * - slew aim of 0.12 ns
     - 0.148
     - 0.083
     - 1.744
     - -0.009
   * - each unit gate's direct registers behind a buffer of their own
       (``sg13g2_buf_4``, ``_8``, ``_2``)
     - 0.246, 0.222, 0.215
     - 0.073, 0.093, 0.079
     - 1.943, 1.839, 2.077
     - 0.063, -0.087, -0.208
   * - leaf buffers resized toward the mean
     - 0.159
     - 0.084
     - 1.723
     - -0.223
   * - early leaf buffers made smaller, once
     - 0.157
     - 0.083
     - 1.724
     - 0.094
   * - branch trim, 0.04 ns (kept)
     - 0.139
     - 0.073
     - 1.722
     - -0.159
   * - branch trim, 0.03 ns
     - 0.173
     - 0.084
     - 1.740
     - -0.059

The separate buffer for the direct registers evened out the five unit gates
(the correlator's direct registers came within 18 ps of its sub-gates'), but
the builder then balanced the rest of the tree worse, with 142 to 152 ps of
its own skew against 111.5 ps, and the whole tree came out later. Building
the gates' trees first gave each a slew near 50 ps and left the clock's tree
to balance them at 158 ps. With the separate trees both lost.

What we changed
---------------

The tree stage now trims branches after the SRAM clock buffers are in.
Every tree buffer whose registers, through buffers and gates, all arrive on
one side of the mean, and by more than 0.04 ns on average, takes the buffer
size that brings that average nearest the mean, so long as the slew at its
input and at its loads stays under 0.20 ns. The largest branches go first,
and the trim runs twice on fresh estimates. In this build it resized 79
buffers and then 21. The correlator array's direct registers now arrive
from 1.595 ns, the register bank's from 1.614 ns, and the block from 1.583
to 1.722 ns. The trim left the buffers of the late north pass-through branch
as they were (none of them is in the log's list of resized buffers).

The tree and repair stages now run on 4 threads instead of 8. Their results
are the same to the last digit.

Before and after
----------------

Our figures are from ``make timing`` (func mode, with fill). Sign-off's are
from ``signoff run signoff/contrail_bht.toml --only slack,clocks,electrical
-j 4`` on each layout, which does not see fill.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off ``clock_skew_ns``
     - 0.165
     - 0.160
   * - sign-off ``clock_latency_ns``
     - 1.571
     - 1.566
   * - sign-off ``port_skew_ns``
     - 0.098
     - 0.096
   * - sign-off setup (ns)
     - +0.154
     - +0.021
   * - sign-off hold (ns)
     - +0.045
     - +0.042
   * - sign-off clock slew (ps)
     - 117
     - 133
   * - own skew, slow / fast (ns)
     - 0.151 / 0.074
     - 0.139 / 0.073
   * - own insertion, slow / fast (ns)
     - 1.721 / 0.710
     - 1.722 / 0.712
   * - own clock slew, slow / fast (ns)
     - 0.194 / 0.082
     - 0.211 / 0.091
   * - own setup, slow / fast (ns)
     - -0.121 / +1.969
     - -0.159 / +1.963
   * - own hold, slow / fast (ns)
     - +0.224 / +0.064
     - +0.227 / +0.065
   * - own port registers against the mean, slow (ns)
     - 0.070
     - 0.071
   * - tree stage setup, slow (ns)
     - +0.212
     - +0.258
   * - global route setup, slow (ns)
     - +0.320
     - +0.172

Sign-off's clocks check passes on both layouts, and its electrical check
now passes too. The two data pins over 0.64 ns before the change
(``rebuffer3706/A``, ``load_slew9225/X``) were gone after it, which the
trim did not aim at.

Not met and not done
--------------------

* The target is not met. Sign-off's skew is 0.160 ns against a limit of
  0.15 ns and release 1.0's 0.119 ns, and our own fell by 12 ps only.
* Setup is worse. Sign-off's setup fell from +0.154 to +0.021 ns, and our
  own at the slow corner from -0.121 to -0.159 ns. The worst paths in both
  runs end in the differential combiner's ``common_product`` registers and
  start at ``previous_word`` or ``read_current``, both behind no gate. The
  trial runs show that setup after repair moves by up to 0.3 ns with any
  change of the tree, so we cannot tell what part of the loss the trim
  itself causes.
* The trim is judged on the tree stage's estimate, whose leaf offsets are
  about 1.7 times the extracted ones. A trim of 0.03 ns made the routed skew
  worse (0.173 ns), so the result depends on the threshold and is not robust.
* The late corridor branch and the history port's write words are not
  fixed. A trunk of our own placed by query, and the unit gates' direct
  registers behind a gate-like stage with the rest of the tree held, were
  not tried.
* Only one placement was built. No other seed or placement was tried, and
  the typical corner was read only from sign-off.

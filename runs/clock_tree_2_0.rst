Clock tree at 150 MHz
=====================

The release 2.0 flow at 6.667 ns, on release 1.2's RTL with its 88 clock
gates, gave a clock skew of 0.165 ns by sign-off and 0.151 ns at the slow
corner by our own timing with fill, against 0.119 ns in release 1.0. We
traced the late arrival at every register clock pin through the tree, by
gate, on the routed layout with our extraction and fill, with sign-off's
parasitics, and with the tree stage's own placement estimate. Every layout
below was built from the same placed database, and the tree and repair
stages ran on 4 threads instead of 8, with the same timing figures to the
last digit.

Where the skew came from
------------------------

Before the change, at the slow corner on our extraction with fill, the
5,587 registers arrive between 1.570 and 1.721 ns, with a mean of 1.647 ns.
The groups sit close on average, and the spread lies in the tails:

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
* The tree stage's estimate, which the builder balances on, prices long
  trunk wires at about half of what extraction gives: on the route to the
  corridor, the 431 um wire from ``clkbuf_leaf_0_clk`` to
  ``clkbuf_leaf_2_clk`` is 20 ps in the estimate and 46 ps on sign-off's
  parasitics, and the next, about 700 um into the corridor, 18 against
  37 ps. Cell delays agree within 5 ps. Against
  sign-off's parasitics the estimate puts registers behind no gate 105 ps
  early and those behind gates 81 to 83 ps early, so the ungated branches,
  which have the longest trunks, come out late. By leaf the estimate's early
  tail foretells the extracted one: leaves that it puts 60 ps or more early
  come out 30 to 70 ps early.
* The SRAM clock pins arrive 80 ps before the registers' mean. They do not
  count in the register skew, and we left them alone.

Changes tried
-------------

Each was built from the same placed database and timed with fill (func
mode). Rows that do not name a trim are without one.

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
   * - branch trim both ways, 0.04 ns
     - 0.139
     - 0.073
     - 1.722
     - -0.159
   * - branch trim both ways, 0.03 ns
     - 0.173
     - 0.084
     - 1.740
     - -0.059
   * - tree stage's own tree repair (``repair_clock_tree -no_timing``);
       it undid its round
     - 0.188
     - 0.088
     - 1.739
     - -0.098
   * - no rule on the clock nets, rule on all of them
     - 0.160, 0.180
     - 0.081, 0.087
     - 1.730, 1.721
     - 0.045, 0.010
   * - a buffer at most every 200 or 300 um
     - 0.254, 0.413
     - 0.113, 0.133
     - 4.107, 2.988
     - -0.873, -0.134
   * - early branches trimmed, 0.04 ns (kept)
     - 0.152
     - 0.073
     - 1.739
     - 0.055
   * - the same, never past the mean
     - 0.152
     - 0.078
     - 1.714
     - -0.199
   * - early branches trimmed on arrivals with the wire delays counted twice
     - 0.151
     - 0.080
     - 1.729
     - 0.031
   * - the same, both ways
     - 0.170
     - 0.083
     - 1.727
     - -0.035
   * - early trim with sink clusters of at most 60 or 100 um
     - 0.190, 0.170
     - 0.080, 0.089
     - 2.136, 1.917
     - -0.107, -0.073

The separate buffer for the direct registers evened out the five unit gates
(the correlator's direct registers came within 18 ps of its sub-gates'), but
the builder then balanced the rest of the tree worse, with 142 to 152 ps of
its own skew against 111.5 ps, and the whole tree came out later. Building
the gates' trees first gave each a slew near 50 ps and left the clock's tree
to balance them at 158 ps.

The branch trim both ways gave the lowest own skew, 0.139 ns, but sign-off
gave 0.160 ns and its setup fell to +0.021 ns. On sign-off's parasitics the
correlator's offset 0 and 1 branches, whose leaves the trim had enlarged to
``sg13g2_buf_16``, became the latest registers (1.73 ns), because the larger
cells loaded their parent's net, and the corridor branch, which the estimate
does not see as late, stayed late. We therefore trim early branches only.
Counting the estimated wire delays between tree cells twice raised the
correlation of the tree stage's arrivals with sign-off's from 0.76 to 0.86
per register (with our extraction from 0.84 to 0.92), but a trim on those
arrivals gave no better routed skew, and both ways it again slowed the pilot
tracker's branch past the mean by a weaker mid-tree buffer
(``clkbuf_3_0__f__00463_``). Runs that differ in a few clock cells move our
skew by about 0.02 ns and setup after repair by up to 0.3 ns, so single runs
in this table tell little apart at that scale.

What we changed
---------------

The tree stage now trims early branches after the SRAM clock buffers are
in. Every tree buffer whose registers, through buffers and gates, all arrive
before the mean, by more than 0.04 ns on average, takes the cell size that
brings that average nearest the mean, so long as the slew at its input and
at its loads stays under 0.20 ns. The largest branches go first, and the
trim runs twice on fresh estimates. In this build it resized 25 buffers and
then 7, among them 16 leaves of the correlator array's direct registers
(``sg13g2_buf_8`` or ``_4`` to ``_2`` or ``_4``). On our extraction the
correlator's direct registers now arrive from 1.601 ns instead of 1.570 ns
and the register bank's from 1.633 ns instead of 1.590 ns.

Before and after
----------------

Our figures are from ``make timing`` (func mode, with fill) in
``build/base4`` (before) and ``build/flow`` (after). Sign-off's are from
``signoff run signoff/contrail_bht.toml --only slack,clocks,electrical -j 4``
on each layout in ``build/flow`` (``build/so_base``, ``build/so_clock``),
which does not see fill.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off ``clock_skew_ns``
     - 0.165
     - 0.153
   * - sign-off ``clock_latency_ns``
     - 1.571
     - 1.570
   * - sign-off ``port_skew_ns``
     - 0.098
     - 0.083
   * - sign-off setup (ns)
     - +0.154
     - +0.199
   * - sign-off hold (ns)
     - +0.045
     - +0.052
   * - sign-off clock slew, typical (ps)
     - 117
     - 134
   * - own skew, slow / fast (ns)
     - 0.151 / 0.074
     - 0.152 / 0.073
   * - own insertion, slow / fast (ns)
     - 1.721 / 0.710
     - 1.739 / 0.713
   * - own clock slew, slow / fast (ns)
     - 0.194 / 0.082
     - 0.213 / 0.091
   * - own setup, slow / fast (ns)
     - -0.121 / +1.969
     - +0.055 / +1.992
   * - own hold, slow / fast (ns)
     - +0.224 / +0.064
     - +0.232 / +0.068
   * - own port registers against the mean, slow (ns)
     - 0.070
     - 0.066
   * - tree stage setup, slow (ns)
     - +0.212
     - +0.309
   * - global route setup, slow (ns)
     - +0.320
     - +0.344

Sign-off's clocks, slack and electrical checks pass on the layout after the
change::

    PASS  slack        36 of 36 items passed, 49 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  clocks       10 of 10 items passed, 93 s
    figures: period_ns=6.667 setup_slack_ns=0.19871 hold_slack_ns=0.05204

Before it, electrical failed on two data pins over 0.64 ns
(``rebuffer3706/A``, ``load_slew9225/X``), which are gone after it. The trim
did not aim at them.

Not met and not done
--------------------

* The target is not met. Sign-off's skew is 0.153 ns against a limit of
  0.15 ns and release 1.0's 0.119 ns, and our own skew did not move
  (0.151 to 0.152 ns at the slow corner).
* Our insertion delay at the slow corner rose by 18 ps (1.721 to 1.739 ns),
  against the rule that it must not grow. Sign-off's latency did not move.
* The latest registers are still the corridor branch behind
  ``clkbuf_3_5_0_clk`` (pass-through ``north_stage`` registers, up to
  1.737 ns on sign-off's parasitics) and, after the trim, six pilot tracker
  registers behind ``clkbuf_3_0__f__00463_``, which the trim slowed past the
  mean (``sg13g2_buf_8`` to ``_4``, -0.056 to +0.049 ns by the estimate).
  A trim that never passes the mean gave the same own skew and worse setup,
  so it was not kept.
* The correlator's direct registers still arrive 52 ps before its sub-gates'
  registers on average. Only their early leaves were trimmed.
* The estimate's price of long trunk wires explains the late side only in
  part. With the wire delays counted twice the tree stage still puts the
  corridor branch 11 ps before the mean, where sign-off's parasitics put it
  40 ps after it, and we did not find the rest. A trunk of our own placed by
  query, with short and even wires to the corridor, was not tried. The kept change's gain in sign-off skew (12 ps)
  is within the spread between runs that we saw, so it is not shown to
  last on another placement.
* Only one placement was built. No other seed or placement was tried, and
  the typical corner was read only from sign-off.

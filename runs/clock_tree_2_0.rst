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

Balance on the routed layout
----------------------------

On the present main (new RTL, so a new placement) the same flow gave a
sign-off skew of 0.191 ns, and our own timing with fill 0.210 ns at the slow
corner with 11 clock pins over 0.23 ns. The branch trim had been made on the
tree stage's estimate, which did not foretell the routed tree on this
placement, so we moved the balance after routing.

Where the skew was on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the late arrival at every register clock pin on our extraction with
fill and on sign-off's parasitics (``build/so_base``). Sign-off's arrivals
are ours on its parasitics less 83 ps, within 2 ps at every register, so the
shape agrees. The 1,352 ungated registers hold both ends:

* Early are the NCO's frequency and phase words (from 1.554 ns by sign-off)
  behind ``clkbuf_5_1__f_clk`` (``sg13g2_buf_1``) and ``clkbuf_leaf_24_clk``
  (``sg13g2_buf_16``), and the four registers behind ``clkbuf_leaf_126_clk``.
* Late are the corridor's pass-through registers (``south_stage`` and
  ``north_stage``, up to 1.745 ns by sign-off) behind the trunk buffers
  ``clkbuf_5_21_0_clk``, ``clkbuf_5_22_0_clk`` and ``clkbuf_5_23_0_clk``, all
  ``sg13g2_buf_1`` driving 120 to 280 um, then ``sg13g2_buf_2`` leaves of
  eight loads.
* Of the 11 pins over 0.23 ns, eight are one net in the corridor:
  ``clkbuf_6_19__f_clk`` (``sg13g2_buf_2``) drives seven leaves spread over
  180 um (0.255 ns at their inputs). The other three are the port's own net.
  The tree builder put the root buffer ``clkbuf_0_clk`` at the middle of the
  core (858, 680 um), so the port's outside driver carries about 1,000 um of
  wire (0.237 ns at the port, 0.247 ns at the root's input).

The five unit gates' direct registers were no longer early here: the
correlator array's arrive at 1.716 ns against 1.770 ns behind its sub-gates
but within the body of the spread.

What we changed
~~~~~~~~~~~~~~~

A clock balance stage now runs between detailed routing and the finish stage
(``flow/clock_balance.tcl``, ``make balance``). It extracts the routed
database without fill, scales the capacitance to the slow corner as the
timing does, and works on the registers' late arrivals there:

* Every tree buffer whose loads are over 0.20 ns takes the smallest size that
  meets it. Here ``clkbuf_6_19__f_clk`` went to ``sg13g2_buf_4`` (0.142 ns)
  and ``clkbuf_leaf_94_clk`` to ``sg13g2_buf_2``.
* Registers outside a window of 0.10 ns about the mean are priced by the
  square of their distance from it. Each move resizes the one tree buffer,
  among the 40 above most of that cost, that lowers it most, so long as the
  spread does not widen and the slew at the buffer's input and loads stays
  within 0.20 ns. A cost over all the tail, rather than the two extremes,
  lets a move bring in a whole late branch while other leaves still hold the
  extremes. The first version judged only the extremes and stopped after a
  few moves at 0.178 to 0.185 ns.
* The cells are legalized, the changed nets routed again incrementally, the
  layout extracted afresh, and a second round run on it.

In this build the first round made 17 resizes and the second none. Among
them the corridor's ``clkbuf_5_22_0_clk`` and ``clkbuf_5_23_0_clk`` went from
``sg13g2_buf_1`` to ``_2``, the NCO's ``clkbuf_leaf_24_clk`` from ``_16`` to
``_4``, and the west half's ``clkbuf_2_0_0_clk`` from ``_4`` to ``_2``. The
stage took under a minute and left no routing or antenna violations.

Before and after
~~~~~~~~~~~~~~~~

Both layouts are main's present placement, built in ``build/flow`` with
``make gds timing``. Our figures are func mode with fill (``build/timing_base``
and ``build/timing_bal`` are the copies). Sign-off's are from ``signoff run
signoff/contrail_bht.toml --only slack,clocks,electrical -j 4`` into
``build/so_base`` and ``build/so_balance``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off ``clock_skew_ns``
     - 0.191
     - 0.158
   * - sign-off ``clock_latency_ns``
     - 1.652
     - 1.654
   * - sign-off ``port_skew_ns``
     - 0.097
     - 0.078
   * - sign-off setup (ns)
     - +0.300
     - +0.300
   * - sign-off hold (ns)
     - +0.057
     - +0.058
   * - sign-off clock slew, typical (ps)
     - 132
     - 129
   * - own skew, slow / fast (ns)
     - 0.210 / 0.083
     - 0.166 / 0.081
   * - own insertion, slow / fast (ns)
     - 1.854 / 0.730
     - 1.826 / 0.730
   * - own clock slew, slow / fast (ns)
     - 0.255 / 0.102
     - 0.247 / 0.102
   * - own clock pins over 0.23 ns, slow / fast
     - 11 / 0
     - 3 / 0
   * - own setup, slow / fast (ns)
     - +0.131 / +1.925
     - +0.131 / +1.925
   * - own hold, slow / fast (ns)
     - +0.217 / +0.065
     - +0.193 / +0.066
   * - own port registers against the mean, slow (ns)
     - 0.107
     - 0.081

Sign-off's slack, clocks and electrical checks pass on both layouts. By
sign-off the corridor's pass-through registers now arrive from 1.619 to
1.713 ns (1.745 ns before) and the NCO's from 1.576 ns (1.554 ns before).

Not met and not done
~~~~~~~~~~~~~~~~~~~~

* The target is not met. Sign-off's skew is 0.158 ns against 0.15 ns, and
  our own 0.166 ns at the slow corner.
* The ends that are left can't be moved by a resize. Earliest are the four
  history port registers behind ``clkbuf_leaf_126_clk``, already an
  ``sg13g2_buf_1`` (1.563 ns by sign-off, 40 ps before the next leaf). Latest
  are registers behind two or three clock gates (the predictor's next and
  current state gates, the register bank's phase and frequency gates) and the
  record output gate's one direct register behind a chain of
  ``sg13g2_buf_1``. A delay buffer ahead of an early leaf was not tried.
* The port's net stays over the limit in our timing (0.247 ns at
  ``clkbuf_0_clk/A``, 0.237 ns at the port), so ``make timing`` still fails
  on three pins. A buffer on that net, beside the port or halfway to the
  root, brought the slew down but made every register 150 ps later, and was
  not kept. Moving the root towards the port at the tree stage was not tried.
  Sign-off's electrical check passes, as it did before.
* The stage balances on extraction without fill, and fill moves arrivals by
  up to 50 ps unevenly. The stage's own check gave 0.178 ns, our timing with
  fill 0.166 ns and sign-off 0.158 ns, with different registers at the ends.
  With fill the latest are in the west half, whose trunk buffer the stage
  made smaller.
* Hold at the slow corner fell from +0.217 to +0.193 ns. The fast corner,
  where hold is closest, did not move, and it was not balanced separately.
* The branch trim at the tree stage is still in place and ran before this
  stage. Whether the balance alone does as well was not checked.
* Only main's present placement was built. The method reads the routed tree
  and not the placement, but it was not run on another placement or seed.
  The loop's last edit (no routing after a round without moves) was rebuilt
  and gave the same timing to the last digit, but sign-off ran on the build
  before it.

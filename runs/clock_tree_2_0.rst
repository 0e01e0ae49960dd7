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

Delay insertion in the balance stage
------------------------------------

On main's next placement the balance stage left a sign-off skew of
0.187 ns (0.176 ns by its own check). Its resizes had stalled at both ends.
An early leaf that is already ``sg13g2_buf_1`` can't be slowed, and a late
leaf made larger loads its parent and delays its siblings. The early end was
the pilot tracker's registers behind its unit gate (``turn_x`` and
``turn_y`` behind ``clkbuf_leaf_4__00463_``) and the late end the history
port's ``phase_capture`` registers in the channel between the north rows.

What we changed
~~~~~~~~~~~~~~~

Each round of the stage now makes two kinds of move before its resizes:

* A tree buffer whose registers all arrive before the window gets a buffer
  in front of its input, placed beside it. The buffer takes the size whose
  branch mean comes nearest the registers' mean, within the 0.20 ns slew aim
  and without widening the spread, and is taken out again if no size lowers
  the cost. Only the topmost early buffer of a branch is delayed.
* A leaf whose registers all arrive after the window gets a parent of its
  own, a buffer beside its old parent on the parent's input net, which
  drives only that leaf. This is done only where the input net stays within
  the fanout limit of 8, and on the same terms as a delay.

The window about the mean is now 0.08 ns instead of 0.10 ns.

A net that gains a pin loses its extracted wires to an estimate until the
next extraction, so the registers behind a new buffer carry the difference
in arrival as an offset until then. The round's extraction after routing
then confirms or corrects the moves, and the second round works on it.

The change that mattered most was in the extraction itself. Our databases
hold 2 ohms a via cut, and the layer settings that the layout stages source
lower that to 0.002 ohms for the rest of the stage, where the technology LEF
and sign-off's extraction use 20 ohms a cut on Via1 to Via4 (22 on Cont, 4.0
and 2.2 on the top vias). On sign-off's parasitics the tree net
``clknet_leaf_11_clk`` has 1,591 ohms of wire against 829 in our timing's
extraction, and the long tree wires in the north rows came out up to 40 ps
later than the balance stage saw them. The stage had therefore delayed
leaves there (``clkbuf_leaf_158_clk`` to ``clkbuf_leaf_163_clk``) that
sign-off put near the mean, and they became the latest registers of the
block, 0.079 ns after the mean. The stage now sets the LEF's cut resistances for each of its
extractions and puts the database's back afterwards. Its own check then gave
0.106 ns with a mean of 1.738 ns, against sign-off's 0.106 ns and 1.728 ns.

In the kept build the first round inserted 18 delay buffers and 6 own
parents, the second 2 and 7, with the resizes after each. The stage took
under a minute and left no routing or antenna violations.

Trials
~~~~~~

Each row was built in ``build/flow`` with ``make gds timing``, and sign-off
was run on it as below. The stage started from the same routed layout in
every row. Its first extraction gave the same spread (0.213 ns) in every row
but the last, whose extraction differs. Our skew is func mode with fill.

.. list-table::
   :header-rows: 1

   * - change
     - stage check (ns)
     - our skew, slow / fast (ns)
     - sign-off skew (ns)
     - sign-off setup / hold (ns)
   * - main
     - 0.176
     - 0.184 / 0.093
     - 0.187
     - +0.227 / +0.063
   * - delay buffers, window 0.10 ns
     - 0.102
     - 0.125 / 0.080
     - 0.147
     - +0.213 / +0.063
   * - with own parents, window 0.08 ns
     - 0.108
     - 0.114 / 0.077
     - 0.135
     - +0.216 / +0.072
   * - the same within the fanout limit
     - 0.109
     - 0.114 / 0.077
     - 0.135
     - +0.216 / +0.067
   * - delayed branches kept before the mean where a size allows
     - 0.097
     - 0.111 / 0.077
     - 0.136
     - +0.212 / +0.054
   * - LEF cut resistances in the stage's extraction (kept)
     - 0.106
     - 0.137 / 0.065
     - 0.106
     - +0.219 / +0.061

Without the fanout rule sign-off's electrical check failed on
``clkbuf_5_2_0_clk/X``, which drove 9 loads against a limit of 8. Keeping
the delayed branches before the mean did not move sign-off's skew and cost
13 ps of hold, because the leaves in the north rows still took the smallest
delay, so it was not kept.

Before and after
~~~~~~~~~~~~~~~~

Both are main's present placement built in ``build/flow`` with
``make gds timing``. Sign-off's figures are from ``signoff run
signoff/contrail_bht.toml --only slack,clocks,electrical -j 4`` into
``build/so_base`` and ``build/so_t5``. Ours are func mode with fill.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off ``clock_skew_ns``
     - 0.187
     - 0.106
   * - sign-off ``clock_latency_ns``
     - 1.643
     - 1.645
   * - sign-off ``port_skew_ns``
     - 0.098
     - 0.046
   * - sign-off setup (ns)
     - +0.227
     - +0.219
   * - sign-off hold (ns)
     - +0.063
     - +0.061
   * - sign-off clock slew, typical (ps)
     - 124
     - 121
   * - stage check skew (ns)
     - 0.176
     - 0.106
   * - own skew, slow / fast (ns)
     - 0.184 / 0.093
     - 0.137 / 0.065
   * - own insertion, slow / fast (ns)
     - 1.795 / 0.755
     - 1.801 / 0.747
   * - own clock slew, slow / fast (ns)
     - 0.206 / 0.093
     - 0.206 / 0.093
   * - own setup, slow / fast (ns)
     - +0.048 / +1.821
     - +0.045 / +1.820
   * - own hold, slow / fast (ns)
     - +0.233 / +0.080
     - +0.209 / +0.064

Sign-off's slack, clocks and electrical checks pass on both layouts::

    PASS  electrical   19 of 19 items passed, 50 s
    PASS  slack        36 of 36 items passed, 50 s
    PASS  clocks       10 of 10 items passed, 98 s
    figures: period_ns=6.667 setup_slack_ns=0.219265 hold_slack_ns=0.061101

On sign-off's slow parasitics the registers now arrive between 1.670 and
1.780 ns about a mean of 1.728 ns, with 5 registers more than 0.05 ns before
it and 2 after it. The earliest are still pilot tracker registers
(``turn_x`` behind ``clkbuf_leaf_12__00463_``, 0.058 ns before the mean).

Not met and not done
~~~~~~~~~~~~~~~~~~~~

* Setup at sign-off fell by 8 ps (+0.227 to +0.219 ns) and hold by 2 ps.
  The worst setup path is now inside the pilot tracker (``turn_y[7]`` to
  ``early_x[11]``), whose launch registers were early and are now delayed.
* Our own timing with fill gives 0.137 ns at the slow corner, against
  sign-off's 0.106 ns. Its extraction prices the cuts at the database's
  2 ohms, which the stage leaves as they were. We did not change it, since
  it lies outside the balance stage, and the same holds for the routed
  repair stage, whose extraction prices them at 0.002 ohms.
* Most delayed branches land up to 0.05 ns after the mean, because the
  smallest delay that a buffer adds is about that large. Finer delays (a buffer
  farther up with several early leaves, or a delay cell) were not tried.
* Splitting a leaf's loads was not tried. An own parent was tried only
  where the parent's input net has room under the fanout limit.
* The stage's moves are confirmed by the next round's extraction, but a
  move that extraction finds wrong is only resized, not taken out.
* Only main's present placement was built, on 4 threads, and no other
  placement or seed was tried. Rebuilds of the third trial and of the kept
  change (after an edit to a comment) gave the same timing to the last
  digit, and sign-off ran on the build before that edit. The trial folders
  were removed after their figures were taken.

After the merge
~~~~~~~~~~~~~~~

Our extraction, the balance stage and the routed repair now all take the
LEF's 20 ohms a via cut (``extract_with_lef_cuts`` in flow/queries.tcl), so
our skew with fill reads beside sign-off's. On the next placement, with the
soft-bit stage registers in bit order (runs/placement_2_0.rst), the trunk
net of ``clkbuf_leaf_0_clk`` reached three unit gates and a trunk buffer
1,350 um apart, and no size of its driver brought it under the 0.20 ns slew
aim (0.284 ns at the record output's gate with fill). The balance stage now
gives each load of such a net that stays over the aim a repeater
(``sg13g2_buf_8``) halfway along its wire, and balances the delay that the
repeaters add in the same round. On run 27, release 2.0's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
   * - sign-off ``clock_skew_ns`` / latency / port skew (ns)
     - 0.134 / 1.775 / 0.062
   * - sign-off setup / hold (ns)
     - +0.263 / +0.057
   * - own skew, slow / fast (ns, with fill)
     - 0.143 / 0.117
   * - own insertion, slow / fast, latest (ns)
     - 1.979 / 0.875
   * - own clock slew, slow / fast (ns)
     - 0.203 / 0.099
   * - own setup, slow / hold, fast (ns)
     - +0.039 / +0.061

The skew is under the target of 0.15 ns but above the 0.106 ns of the
placement before, since the repeaters' branches arrive later than the stage's
delays could match within its two rounds. The aim of release 1.0's 0.119 ns
is not reached on run 27.

Clock skew in release 3.1
=========================

Release 3.1 adds 13 clock gates for power and gives every SRAM clock pin a
buffer in its own region. Its first complete layout, run 36, had a clock
skew of 0.154 ns at the slow corner and 0.156 ns at the fast one by our
timing with fill, against 0.124 and 0.099 ns in release 3.0, and an
insertion delay of 2.33 ns against about 2.05. The specification's limit is
0.15 ns by the sign-off command, and we aim at 0.13 ns or less at both
corners by our own timing. This record gives the cause, the changes that we
kept, and the trials that we dropped.

The RTL, outline, pins, macro placement, power grid and the SRAM clock
buffers are those of run 36. Every trial starts from run 36's placement,
which the flow rebuilds byte for byte.

Cause
-----

We dumped the arrival of every flip-flop's clock pin at the slow corner at
three points: the tree stage's estimate (with the flow's extraction rules),
the routed wires before the balance stage (our extraction, scaled to the
slow corner), and the final layout with fill. Run 36's spread grows from
0.165 ns on the estimate to 0.252 ns on the routed wires, and the balance
stage takes it back to 0.151 ns before fill.

* The tree builder moves clock gates as it moves its own buffers, blind to
  the macros. It moved 23 of the 101 gates by more than 20 um. The history
  timing capture gate went 402 um, from the middle of its registers in the
  history channel to the predictor channel, and its first tree net ran
  2,049 um round the stack. The region buffers had been worked out for the
  gate's placed site. The registers of the history channel came 0.09 ns
  later than the estimate beyond the mean shift, the most of any area.
* The routed arrivals come later than the estimate, by 0.14 ns on average
  in run 36, and unevenly, most on long trunks. The worst are at the top of
  the root tree. The builder placed its top cells at the centre of the clock
  net's sinks, which lies in the stack, and legalized them into the
  predictor channel. From there ``clknet_leaf_1_clk`` ran 2,276 um round the
  stack in run 36. With the gates held it ran 1,823 um to the west corner,
  the band and the history channel's mouth, and the 3,106 registers below
  it gained 0.036 ns over the estimate at that net alone.
* The balance stage worked in two rounds. Each round's moves change the
  routes that the next one starts from, and two rounds were not enough once
  the start was wide. A root trunk over the balance's slew aim also takes a
  repeater halfway along it. With the gates held, the repeater in front of
  the 1,547 registers of the west region took the balance's start from
  0.182 to 0.251 ns.
* The metal fill comes after the balance and adds up to 0.02 ns to the
  spread. Routed repair moved no register's clock by more than 0.012 ns
  about the mean.

Fix
---

* The clock gates are held at their placed sites, their loads' centroids,
  while the tree is built (commit ea9564b). On the estimate the spread falls
  from 0.165 to 0.081 ns, and on the routed wires before the balance from
  0.252 to 0.182 ns.
* The balance stage works in six rounds instead of two (commit 49184bc).
* Global route's last incremental route reserves 60% of Metal2's tracks
  instead of 65% (commit ab1a7bb). With the gates held, the route had left
  one gcell edge a track over beside the stack's east side, at 1,130 um and
  540 um, on the nets that climb from the band to the predictor channel's
  mouth. The tree and the placement do not change, and the last route's
  guides move few nets, so the balance starts from nearly the same routes.

The specification's Clock tree and Repair sections describe these. Run 37
is this layout, and release 3.1's.

Results
-------

Own figures come from ``make timing`` and ``make power-fill`` on the filled
layout, the balance figure from the balance stage's own check on the routed
wires without fill. The corner column is the trial that put a band driver's
half channel buffers at the stack's lower corners (below).

.. list-table::
   :header-rows: 1

   * - figure
     - run 36
     - gates held, 6 rounds
     - run 37, with the last route's reserve
     - lower corners (dropped)
   * - skew on the tree stage's estimate (ns)
     - 0.165
     - 0.081
     - 0.081
     - 0.189
   * - skew on the routed wires before the balance (ns)
     - 0.252
     - 0.182
     - 0.222
     - 0.182
   * - skew after the balance (ns)
     - 0.151
     - 0.112
     - 0.108
     - 0.116
   * - skew, slow / fast corner (ns)
     - 0.154 / 0.156
     - 0.131 / 0.094
     - 0.128 / 0.088
     - 0.119 / 0.138
   * - insertion, slow / fast corner (ns)
     - 2.333 / 1.074
     - 2.444 / 1.073
     - 2.423 / 1.063
     - 2.530 / 1.113
   * - setup, slow corner (ns)
     - +0.103
     - +0.105
     - +0.163
     - +0.143
   * - hold, fast corner (ns)
     - +0.101
     - +0.076
     - +0.064
     - +0.054
   * - global route, edges over the reserved capacity
     - 3
     - 1
     - 0
     - 3
   * - clock buffers
     - 1,209
     - 1,519
     - 1,477
     - 1,350
   * - power with fill, clock part (mW)
     - 19.26, 4.16
     - 20.49, 5.50
     - 20.31, 5.26
     - 19.39, 4.61
   * - sign-off ``clock_skew_ns``
     - 0.155
     - not run
     - 0.109
     - 0.128

Hold is the worst of func and shift at the fast corner; capture mode's is
+0.050 ns in run 37. Setup holds in every mode at the slow corner and hold
in every mode at both corners. No clock pin is over 0.23 ns (0.206 ns at
most) and no other pin over 0.64 ns (0.599 ns at most). Router DRC is 0, and
``make check-sram-clocks`` and ``make check-floorplan`` pass.

The six rounds buy the skew with clock power: run 37's clock takes 1.1 mW
more than run 36's by our figure, and its power with fill is 20.31 mW. The
corner trial's tree was cheaper and gave 0.128 ns by sign-off, but it missed
our aim at the fast corner (0.138 ns) and left 3 edges over at global route,
so we kept run 37.

The balance stage of run 37 reports::

    balance round 0: skew 0.222 ns, mean 2.313 ns, cost 4.35347
    balance round 2: skew 0.133 ns, mean 2.317 ns, cost 0.08479
    balance round 5: skew 0.106 ns, mean 2.322 ns, cost 0.01847
    balanced: skew 0.108 ns, latest 2.379 ns, earliest 2.272 ns

Trials
------

Each trial was judged at the tree stage on our estimate right after the
builder, before the tree stage's trim and repair, and stopped there where
that was worse than the gates held alone (0.085 ns on the same measure).
The builder's own result moves far with small changes of its sinks, so a
trial that looked right on the layout's geometry often built a worse tree.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - gates held, two rounds
     - own 0.184 ns slow and 0.098 ns fast. The balance started from
       0.251 ns after a root trunk took a repeater, and stopped at 0.165 ns
   * - gates held, four rounds
     - balance 0.133 ns, own 0.140 and 0.094 ns, setup +0.127 ns, hold
       +0.069 ns
   * - gates held, six rounds
     - kept, in the table above
   * - a band driver's half channel buffers at the stack's lower corner on
       their side instead of at the channel's mouth, so that the clock port's
       region buffers and the builder's top cells stay in the band
     - own 0.119 ns slow and 0.138 ns fast, 0.128 ns by sign-off, 3 edges
       over at global route, in the table above; dropped
   * - no region buffers on a net whose pins all lie in one channel's strip,
       mouths included (the capture gates)
     - 0.171 ns after the builder, latency up by 0.3 ns, stopped
   * - region buffers hung from one another at every corner and mouth on
       the way to their loads, for every net or for the clock port's alone
     - 0.223 and 0.222 ns after the builder, latency up to 0.35 ns more,
       stopped
   * - each region buffer at the first corner or mouth on its way from the
       driver
     - 0.252 ns after the builder. Taken through with two rounds, own 0.208
       and 0.123 ns and one data pin at 0.641 ns
   * - the builder without a look at the data paths
     - 0.231 ns on run 36, 0.237 ns with the gates held, stopped
   * - the builder's longest way between cells at 500 and 800 um
     - 0.169 and 0.201 ns after the builder, stopped
   * - the router's own tree repair after the builder, by skew alone
     - 0.147 ns on run 36 (from 0.154), 0.088 ns with the gates held (from
       0.085), not taken further
   * - gates held only where their nets have region buffers (11 gates)
     - 0.179 ns after the builder, 1,392 of its buffers, stopped
   * - the balance first moves a far load to a copy of its driver, and only
       then takes a repeater
     - balance 0.120 ns with six and with eight rounds, since the repeater
       still came in the next round. Own 0.139 and 0.103 ns and two data
       pins at 0.646 ns, dropped
   * - the balance's window at 0.06 ns instead of 0.08
     - balance 0.111 ns against 0.112, dropped
   * - the balance prices the slow corner's late and the fast corner's early
       arrivals together, and neither spread may widen
     - balance 0.122 ns slow on the gates-held tree (0.112 alone) and
       0.145 ns on the corner trial's tree (0.116 alone), dropped
   * - the corner trial's tree, and a channel driver's west or east loads at that
       channel's mouth
     - no repeater, but insertion 2.84 ns, own 0.151 and 0.109 ns, dropped

We also tried copying a clock gate per region by hand on run 36's final
netlist: one copy of the history timing capture gate, with six of its
registers moved onto it. The equivalence check ended without an answer
(exit 2) after 2,201 s and left the copy unpaired as a clock gate, where the
unchanged netlist proves equivalent (exit 0) in 7 s. We did not take
copies of clock gates further.

Weaknesses and what was not run
-------------------------------

* The balance sees the slow corner alone, and the metal fill, which comes
  after it, adds up to 0.02 ns that it cannot see. A uniform rise of the
  capacitance (1.17 instead of 1.12) matched the fill's mean effect but not
  its spread.
* The builder's tree changes far with small changes of its sinks. Every
  trial here is one placement, run 36's, and we did not try another.
* The six rounds take about two minutes more than two did, add about 300
  clock buffers and 1.1 mW of clock power by our figure.
* Hold at the fast corner fell from +0.101 to +0.064 ns.
* ``make check-sram-clocks`` failed on every layout of release 3.1 before
  run 37's flow, because its bad input named the predictor gate's output net
  by release 3.0's number. The bad input now finds the net by the gate's
  name and is caught again.

Derivative after the first-enable fix
=====================================

The RTL of run 39 left the first dwell start after the first tracking
enable from reset untracked when it fell in the cycle after the enable took
effect, so that its stale window held four cycles where the specification
gives five (specification, Contrail-BHT-512, Two-cycle reads). The mutant
predictor.sv:364, which forces that start to be tracked, survived on it.
The predictor of the derivative now tracks every start once
``track_enable`` is set (commit e2d8a71), and the bench holds the window to
its length (verification document, First tracking enable after a reset).
``contrail_bht``'s generate branch does not change, and its layout rebuilds
to release 3.1's (``make check-release-3-1-layout``: every GDS layer's XOR
empty, the final DEF identical once the macro names are mapped).

The change takes one register and a few gates out of the predictor, but
synthesis restructured the whole netlist: 35,283 logic cells against run
39's 34,886, and 738 buffers against 1,321. Runs 41 to 43 took it to GDS on
8 threads with the derivative's settings of run 39.

Run 41
------

At global route the worst path ran from ``smp_in_tvalid`` into the NCO's
frequency accumulator, -0.240 ns, with 75 endpoints failing before the
repair and the repair unable to buffer it::

   0.10    5.67 ^ fanout18044/X (sg13g2_buf_1)
   0.10    5.77 ^ fanout18071/X (sg13g2_buf_1)
   0.33    6.10 ^ fanout18072/X (sg13g2_buf_2)
   0.26    6.36 v rebuffer12107/Y (sg13g2_inv_1)
  ...
  -0.24   slack (VIOLATED)

``fanout18044`` and ``fanout18071`` each drive a single buffer, the links of
a chain that the global route's second repair left after the input's
inverters, all within 7 um of each other near the NCO. The routed repair
sized them up but cannot take a buffer out. The path logic after the chain,
about 2.3 ns of nand and a21oi stages, is 0.38 ns longer than run 39's.
The sign-off command then gave setup +0.040 ns and hold +0.078 ns, our
timing with fill -0.022 ns on five NCO frequency bits and -0.006 ns on the
pilot tracker, and failed the electrical group:

::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_region_clock_net_29918/X 9 (at most 8)

The clock balance's late-leaf split gives a late leaf a parent of its own
on its parent's input net where that net has room under the fanout limit.
The room was counted once for the round, and two splits under one parent
had taken a net of seven loads to nine.

Runs 42 and 43
--------------

Two changes to the flow, both kept in the derivative's layout:

* The balance counts the parent net's loads again before each split. In
  ``contrail_bht`` no split was ever refused by this, and its layout is
  unchanged.
* A buffer whose only load is another buffer or an inverter, on a path
  within the setup margin, is removed after the global route's repairs
  (``remove_buffer_chains``, set for the derivative only). Run 42 took the
  links after the first repair, where none existed yet, so it changed
  nothing at global route (skew 0.119 ns after balance). Run 43 takes them
  after the second repair: two links, ``fanout18044`` and ``fanout18071``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - run 43
   * - setup at global route, slow (WNS / TNS)
     - -0.240 / -4.594 ns
     - -0.057 / -0.289 ns
   * - setup, sign-off
     - +0.040 ns
     - +0.240 ns
   * - setup, own with fill
     - -0.022 ns (NCO frequency)
     - +0.060 ns (pilot tracker)
   * - hold, sign-off
     - +0.078 ns
     - +0.078 ns
   * - NCO loop setup, own with fill, slow
     - not kept
     - +0.288 ns
   * - clock skew after balance (flow)
     - 0.088 ns
     - 0.095 ns
   * - sign-off electrical
     - fanout 9 at one tree buffer
     - pass, 19 of 19

Run 43 is the derivative's layout of release 4.0. Its sign-off results and
the comparison with release 3.1 are in :doc:`release_4_0`.

Not run or not met
------------------

* Run 42 went to GDS but had no sign-off run; its netlist and settings
  differ from run 43's only in the step's place.
* We did not try to move the NCO's logic from ``smp_in_tvalid`` back to the
  shape that run 39's synthesis gave, since the same RTL serves
  ``contrail_bht``, whose netlist must not change.

Transition limits on release 1.1's layout
=========================================

We measured transition limits on release 1.1's routed and filled layout, the
layout of run 17, which release 1.2 changes in metal only: 0.23 ns on every
pin of the clock tree and, at first, 0.64 ns (a tenth of the period) on every
other pin and port, in every mode. The clock limit is met. The data figure is
missed on 2,249 pins at the slow corner, nearly all of them drive-1 cells on
long wires that repair left when the constraints had no limit, and metal alone
could mend at most 159 of the 709 nets. A tenth of the period is a clock
edge's budget. The specification now holds data to a quarter of the period,
1.75 ns (Transition limits), which release 1.1's layout meets with 0.146 ns to
spare (1.604 ns worst, own with fill at the slow corner; 1.463 ns by the
sign-off command without fill). Release 1.2's figures are in its release
record. The tables below keep the 0.64 ns measurement, which a layout with new
base layers can aim for.

The layout was not rebuilt: release 1.1's ``final.odb``, ``fill.odb``, its
parasitics with fill (``final.spef``, ``final_slow.spef``, ``final_fast.spef``),
``outline.txt`` and, for the sign-off command, ``final.def``, ``final.gds`` and
``synth.v`` were copied into ``build/flow``. We then ran:

* ``make timing BUILD=build/flow -o build/flow/final.spef``, our own timing of
  func, shift and capture at the slow and fast corners
* ``make slew-fixes`` with the same options, the nets behind each pin over a
  limit and an estimate of what metal alone could mend
* ``signoff run signoff/contrail_bht.toml --only electrical --out
  build/so_electrical``, the sign-off command's slew, capacitance and fanout
  check on its own extraction without fill, at the slow, typical and fast
  corners
* ``make check-views`` and the early sign-off on release 1.1's placed DEF,
  to see that the delivered constraints and views still pass with the limits

What we measured
----------------

Our timing, with fill (``make timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst clock slew (ns)
     - tree pins over 0.23 ns
     - worst data slew (ns)
     - pins over 0.64 ns
   * - func
     - slow
     - 0.174
     - 0 of 7,824
     - 1.604
     - 2,249 of 143,706
   * - func
     - fast
     - 0.082
     - 0
     - 0.534
     - 0
   * - shift
     - slow
     - 0.174
     - 0
     - 1.604
     - 2,242
   * - shift
     - fast
     - 0.082
     - 0
     - 0.534
     - 0
   * - capture
     - slow
     - 0.174
     - 0
     - 1.604
     - 2,249
   * - capture
     - fast
     - 0.082
     - 0
     - 0.534
     - 0

The worst clock pin is ``clkbuf_leaf_130_clk/A`` at both corners, the worst
data pin ``_37282_/A`` at the slow corner and ``_45896_/C`` at the fast one.
Setup, hold and the other figures are release 1.1's own, unchanged. The
summary ends::

    slew limits 0.230 ns on the clock tree and 0.640 ns elsewhere
    FAIL data_slew_over at func slow is 2249 pins over 0.640 ns, worst 1.604 ns at _37282_/A
    FAIL data_slew_over at shift slow is 2242 pins over 0.640 ns, worst 1.604 ns at _37282_/A
    FAIL data_slew_over at capture slow is 2249 pins over 0.640 ns, worst 1.604 ns at _37282_/A

The sign-off command's electrical group fails on the same limit, in func and
in shift alike, and passes capacitance, fanout and the port buffers::

    fail slew/func/slow_1p08V_125C: 1776 pins over; worst _30642_/A 1.463 ns (at most 0.64)
    fail slew/func/typ_1p20V_25C: 129 pins over; worst _30642_/A 0.8506 ns (at most 0.64)
    pass slew/func/fast_1p32V_m40C: 0 pins over; worst _45896_/C 0.4958 ns (at most 0.64)

None of its pins over the limit lies on the clock tree. The timer's own limit
report, which also holds the SRAM pins to their Liberty limits, lists the same
2,249 pins in func at the slow corner and none at the fast one.

Cause
-----

The constraints set no limit until now, so repair held only the cells' own
2.5074 ns. The 2,249 pins lie on 709 nets, and on 706 of them the driver's own
output is over the limit: a drive-1 cell (207 scan flip-flops, 109
``sg13g2_buf_1``, 96 ``sg13g2_inv_1``, 75 ``sg13g2_nand4_1`` and others)
drives a long wire, over 569 um on half of the nets. 360 nets are between 0.64 and
0.8 ns, 211 up to 1.0 ns, 115 up to 1.263 ns and 23 above. Thirteen are output
ports (``smp_out_tdata`` and ``sb_out`` bits on ``sg13g2_buf_1``), so the chip
also sees edges of up to 0.877 ns there. The clock tree meets its limit with
56 ps to spare.

What metal alone could mend
---------------------------

``make slew-fixes`` gives each net one verdict, worst net first:

* reroute, where the slew would meet the limit if the wire were no longer than
  the net's half perimeter (the slew scaled with the load, which flatters a
  reroute)
* spare, where the unused ``sg13g2_buf_4`` of the driver's region lies within
  150 um of the driver and no worse net has taken it
* none, for the rest

.. list-table::
   :header-rows: 1

   * - verdict, func at the slow corner
     - nets
     - pins
   * - reroute
     - 145
     - 457
   * - spare ``sg13g2_buf_4``
     - 14
     - 41
   * - none
     - 550
     - 1,751

Shift has one net fewer among the none, and capture is the same as func. The
nets that a reroute might mend lie mostly under and beside the north macro
rows (58 in row ``r3``, 68 in ``r2``), where their wires run 1.65 times their
half perimeter at the median, around congestion that a reroute would meet
again. The 14 spare buffers would serve nets of 0.78 to 1.55 ns whose setup
slack is 0.27 ns or more. The 550 others run within 1% of their half perimeter
at the median, and the 18 spare buffers are spent. Even if every spare logic
gate served as a repeater, a region would hold eight at most (its
``sg13g2_buf_4`` and seven built from its drive-1 gates, as weak as the
drivers at fault), row ``r3`` holds none, and counted region by region from
the func table at least 451 nets would be left over.

Metal alone therefore cannot bring release 1.1's layout within the data limit.
A new placement, whose repair now sees the limit, would mend it. The clock
limit holds as the layout stands.

What was not run or not checked
-------------------------------

* The verdicts are estimates. No spare buffer was wired in and no net was
  rerouted, so none of the 159 mends is proven.
* Our timing has no typical corner. Only the sign-off command's figure (129
  pins over) covers it.
* The SRAM pins' own Liberty limits (0.5952 ns slow, 0.38 ns fast) are not
  judged by our scripts; the timer's report and the sign-off command found
  none over.
* ``make signoff``, a whole sign-off run and ``make ci`` were not run. The
  layout stages stamp the constraints, so every build folder rebuilds from
  synthesis after this change.
* The check itself was seen to fail. In a scratch copy of the flow with the
  clock limit at 0.15 ns, the func session at the slow corner counted 39 tree
  pins over it (worst ``clkbuf_leaf_130_clk/A`` at 0.1744 ns), and with the
  clock limit removed it stopped with ``the constraints set no clock slew
  limit``. ``make check-timing-cases`` caught the three new bad inputs::

      tests/cases/timing_clock_slew: caught, FAIL clock_slew_over at shift fast is 2 pins over 0.230 ns, worst 0.251 ns at clkbuf_6_7__f_clk/A
      tests/cases/timing_data_slew: caught, FAIL data_slew_over at capture slow is 5 pins over 0.640 ns, worst 0.702 ns at _41307_/B
      tests/cases/timing_slew_count: caught, FAIL clock_slew_over at func slow is 0, with the worst slew 0.245 ns against 0.230 ns

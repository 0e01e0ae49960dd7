Run 10: input diodes and the chip's TopMetal2 pairs
===================================================

Cause
-----

Two integration faults were found by reading the layout of run 9 against the
kit's rules, not by a failing check.

* The LEF abstract gives the chip's router no gate area on our input pins, so a
  long wire of the chip's into a pin would charge the input buffer's gate with
  nothing at either level to see it. Repair had put 44 diodes only where our
  own wiring broke the ratio, some of them on port nets.
* The TopMetal2 pairs that the drop analysis assumes had their lines 10 um
  apart centre to centre. Lines wider than 5 um that run side by side for over
  50 um need 5 um between them (TM2.bR), so any useful strap width broke the
  rule.

Fix
---

* flow/global_route.tcl puts an ``sg13g2_antennanp`` on every input net, the
  clock included, beside the cell that the pin drives, before global routing:
  265 diodes. Repair then added no diode of its own.
* The pairs are now 10 um lines with a 6 um gap, and the power sources sit at
  the lines' middles (``make power-sources``). ``make check-topmetal2`` draws
  the pairs over the final GDS and measures them.
* ``make antenna-strict`` runs the kit's antenna deck with a diode counted only
  from the layer that joins it (scripts/strict_antenna_deck.py) and fails on
  any marker. Both new checks run in ``make signoff``, each with a bad input in
  tests/cases that fails.

``make signoff`` rebuilt the block from an empty build folder. Every check of
the sign-off command passed but ``record``, since the diodes on ``rst_n`` add
two endpoints to the reset's two exceptions::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 8, recorded as 6 (within 0.02)

``signoff run --record`` on the same layout then wrote runs/signoff.csv and
gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS contrail_bht: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With that file committed, a second ``make signoff`` from an empty build folder
rebuilt the same layout (the same figures to the last digit), and every part
passed::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS topmetal2: closest wide lines 6.00 um apart over a 2052.3 um run (at least 5.0 um needed), y 37.00-47.00 and 53.00-63.00 um
    PASS antenna: no marker, 31 rules run
    PASS four-state reset check: no control output unknown in 9552 cycles after the release
    PASS scan shift: 8 chains, 1470 shifts, every pattern bit seen at its scan output
    PASS gate latencies on the final netlist: pilot 17 cycles (bound 21), pass-through 2 cycles, 4 runs

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup slack, func slow (ns, sign-off)
     - 0.291
     - 0.345
   * - hold slack, fast (ns, sign-off)
     - 0.056
     - 0.075
   * - NCO loop setup slack, slow / fast (ns, own timing)
     - 0.446 / 2.388
     - 0.426 / 2.382
   * - NCO loop hold slack, slow / fast (ns, own timing)
     - 0.514 / 0.179
     - 0.512 / 0.178
   * - power on the workload (mW)
     - 32.9
     - 32.9
   * - static drop, VDD / VSS (%)
     - 0.08 / -
     - 0.083 / 0.059
   * - cell area (um2)
     - 765,009
     - 766,247
   * - antenna diodes
     - 44
     - 265
   * - strict antenna deck, markers
     - 0 (run by hand)
     - 0 (``make antenna-strict``)
   * - closest wide TopMetal2 lines (um)
     - 2, as then assumed
     - 6

Our own scripts on the same layout::

    mode   corner    setup setup_tns     hold  hold_tns   insert     skew    port     slew      nco
    func   slow     0.280     0.000    0.209     0.000    1.473    0.269   0.073    0.142    0.426
    func   fast     2.258     0.000    0.075     0.000    0.594    0.109   0.032    0.061    2.382
    shift  slow     8.486     0.000    0.249     0.000    1.473    0.269   0.073    0.142        -
    shift  fast    10.442     0.000    0.075     0.000    0.594    0.109   0.032    0.061        -

Not checked
-----------

The kit's density rules, which the sign-off run leaves out, fail on the block
alone, since it has no metal fill. The kit's deck in density mode on this GDS
read:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - minimum
   * - Activ
     - 33.3%
     - 35%
   * - Metal1
     - 27.9%
     - 35%
   * - Metal2
     - 16.1%
     - 35%
   * - Metal3
     - 19.1%
     - 35%
   * - Metal4
     - 16.3%
     - 35%
   * - Metal5
     - 13.4%
     - 35%
   * - TopMetal1
     - 8.0%
     - 25%
   * - TopMetal2
     - 0.0%
     - 25%

GatPoly, at 21.7%, is above its 15%. The chip's fill step must fill the
block's area, and TopMetal2 is the chip's own layer here.

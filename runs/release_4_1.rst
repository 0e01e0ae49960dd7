Release 4.1
===========

Release 4.1 mends five faults of release 4.0's RTL in both blocks, each a
case that broke a rule of the specification or the interface document, and
times the scan enable in mode ``shift``:

* the pilot tracker's dwell tag counts starts (4 bits), so a correction in
  flight fails the NCO's compare after any number of starts;
* the preset registers take no write in the cycle of a tracked start at the
  port;
* a record takes the lost count with the outcome of the record placed in its
  own cycle;
* each history RAM has its own write data register, a record writes both
  words in one cycle, and both history captures load at the read's capture
  edge;
* ``contrail_bht`` tracks every start once ``track_enable`` is set.

Each mend has a step in the bench that fails on release 4.0's RTL and a bad
input that puts the fault back (verification document, Steps for the five
RTL mends). The design review of the change is the review table's section
Release 4.1. The mends need 91 more flip-flops than the layouts' spares
hold, so both blocks were laid out again, in release 4.0's outlines, pins,
macro places and power grids (runs 44 to 48, record *Layouts of release
4.1*). The checks that held ``contrail_bht`` to release 3.1 leave ``make
signoff``, since its function changes, and its netlist fingerprint is now
release 4.1's.

Figures
-------

Sign-off figures are the sign-off command's on its extraction without fill:
release 4.0's from runs/signoff.csv, release 4.1's from ``signoff run
--only`` on runs 48 and 47 (``--out build/sig48``, ``build/sig47``,
``build/rec48``, ``build/rec47``). Own figures come from ``make timing`` and
``make power-fill`` with fill.

.. list-table::
   :header-rows: 1

   * - figure
     - ``contrail_bht`` 4.0 (run 37)
     - ``contrail_bht`` 4.1 (run 48)
     - ``contrail_bht_512`` 4.0 (run 43)
     - ``contrail_bht_512`` 4.1 (run 47)
   * - logic cells at synthesis
     - 35,116
     - 34,904
     - 35,283
     - 35,213
   * - die area (um2)
     - 1,913,960
     - 1,913,960
     - 2,303,722
     - 2,303,722
   * - setup / hold, sign-off (ns)
     - +0.238 / +0.064
     - +0.328 / +0.084
     - +0.240 / +0.078
     - +0.303 / +0.079
   * - setup / hold, own with fill (ns)
     - +0.163 / +0.064
     - +0.182 / +0.070
     - +0.060 / +0.079
     - +0.205 / +0.081
   * - clock skew, sign-off (ns)
     - 0.109
     - 0.114
     - 0.112
     - 0.107
   * - workload power, sign-off / own with fill (mW)
     - 23.05 / 20.31
     - 22.06 / 19.33
     - 21.23 / 18.45
     - 21.33 / 18.55
   * - static IR drop, sign-off
     - 0.30%
     - 0.22%
     - 0.50%
     - 0.49%
   * - gcell edges over after the last global route
     - 0
     - 1 (1 track, open)
     - 0
     - 0

The derivative's sign-off run on run 47 timed ``shift`` with ``scan_en``
still held, before the shift constraints changed; its ``func`` figures do
not depend on that. ``make signoff`` runs the whole sign-off on both blocks
with the present constraints.

Sign-off
--------

Release 4.1 is the tree of commit 451086f. We cloned it fresh beside the
locked limits, with an empty build folder, and ran ``make signoff``:

::

  SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS contrail_bht_512: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both final DEFs and GDSs are byte for byte those of runs 48 and 47, and both
sets of views were built. ``contrail_bht``'s release targets gave the
overflow as open (signoff/pending), every other target passing. Two of our
own checks failed on their bad inputs alone, and ``make signoff`` therefore
ended with exit 2, after 3 h 1 min on a machine shared with other runs:

* ``tests/cases/power_breakdown_cell.instances.sed`` planted a register size
  that run 48's netlist already had, so it changed nothing and was not
  caught;
* ``tests/cases/targets_global_route_overflow.route`` was held open by
  ``contrail_bht``'s pending overflow row instead of failing.

Commit 599c02f mends both: the cell case swaps the register between its two
sizes, a case that changes nothing fails as such, and the targets' bad
inputs run with no pending row. ``make power-breakdown check-targets`` then
passed on run 48's sign-off folder, every case caught. The sign-off
command's release run (``--release``) was not run on either block.

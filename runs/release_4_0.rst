Release 4.0
===========

Release 4.0 holds two configurations of one RTL. ``contrail_bht`` is
release 3.1's block, rebuilt to release 3.1's layout. ``contrail_bht_512``
is a derivative for beam-hopping plans of up to 512 entries, with a history
of the last 512 dwells, on the kit's single-port 512x64 memories
(specification, Contrail-BHT-512). Its layout is run 43
(:doc:`first_enable_512`), on the floorplan of run 39 (:doc:`layout_512`,
after :doc:`floorplan_512`). Release 3.1's figures come
from a whole sign-off of ``contrail_bht`` rebuilt in a clone of commit
04100fd, which equal run 37's.

Memory timing
-------------

The kit's Liberty gives the single-port macros' clock to ``A_DOUT`` delay
as a table of clock slew (0.008 to 0.595 ns) and output load (0.8 to 64 fF).
At the smallest slew and load:

.. list-table::
   :header-rows: 1

   * - macro
     - slow corner (ns)
     - fast corner (ns)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.151
     - not read here
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.417
     - 2.350

At the slow corner and 6.667 ns, the clock uncertainty of 0.21 ns leaves
6.457 ns before the capture register's setup time and the clock skew
between the macro's clock pin and the register's. At a 0.05 ns clock slew
and a 5 fF load the read alone takes 6.437 ns, so a 512x64 read cannot be
captured at the next edge, whatever the tree does. Release 3.1's reads of
the 256x64 macros leave about 0.8 ns there.

The derivative captures each read of the four 512x64 macros at the second
edge after it (specification, Two-cycle reads). The constraints give the
paths from the four macro instances to the 256 capture registers two cycles
of setup and one of hold, and our timing reports that each exception covers
exactly those 256 endpoints. The bound checkers assert, for each macro, that
the capture register loads only at the second edge after a read and that no
access lands at the edge between.

Outline
-------

The floorplan stage computes the outline from the synthesized netlist as
release 3.1's does: every instance, macros included, over the core area at
60% utilization, width 1.5 times the height, snapped to rows (3.78 um) and
sites (0.48 um), with one row and ten sites of margin. Run 39's netlist
holds 573,435 um2 of standard cells and 792,943 um2 of macros (four 512x64
at 150,102 um2 and two 256x32 at 96,267 um2), 1,366,507 um2 in all. The
core is 1,848.48 x 1,232.28 um (326 rows) at 59.99% and a width over height
of 1.500, and the die 1,858.08 x 1,239.84 um, 2,303,722 um2 against the
specification's 2,320,000 um2 and release 3.1's 1,913,960 um2 (20.4% more).
Run 43's netlist, after the first-enable fix, holds 573,545 um2 of standard
cells and gives the same core and die.

Release 3.1's stack of four single-port levels would need 985 um of the
core's height for the macros and their channels, and the south row, its
halo and the west pins 306 um more, against 1,232 um. Two 512x64 macros
side by side need 1,733 um of width with the narrowest corridor, so the
derivative takes release 2.0's two north rows beside the corridor. Run 38
left 134 global-route edges over the reserved capacity, in the inner row's
gap and the 4.8 um strip along the west edge, which every net between the
history channel and the band had to take. Run 39 added a west channel of
20.16 um and widened both rows' gaps to 80.16 um, from the east strip's
width, and left none (:doc:`layout_512`, with the pictures at global
placement of runs 38, 39 and 40).

.. image:: floorplan_512_run39.png
   :width: 500

The picture is run 39's placed DEF (``scripts/def_picture.tcl``).

Against release 3.1
-------------------

Sign-off figures are the sign-off command's (whole runs, extraction without
fill). The clock wire is the routed length of the final DEF's nets marked
``USE CLOCK`` (``scripts/clock_wire.py``). Own figures come from our extraction of the filled layout and our
timing (``make timing``). The derivative's power by group and unit is from
``make CONFIG=contrail_bht_512 power-breakdown`` on its sign-off run, release
3.1's from the same target on its rebuilt sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``contrail_bht_512``, run 43
     - ``contrail_bht``, release 3.1 (run 37, rebuilt)
   * - die (um) and area
     - 1,858.08 x 1,239.84, 2,303,722 um2
     - 1,693.44 x 1,130.22, 1,913,960 um2
   * - macros
     - four 512x64 and two 256x32, 792,943 um2
     - four 256x64 and two 256x32, 565,255 um2
   * - logic cells at synthesis (the specification's count) and sign-off's ``synth_cells``
     - 35,283 and 36,023
     - 35,116 and 35,846
   * - placed cells without fill, cell area
     - 46,769, 749,990 um2
     - 47,074, 758,367 um2
   * - routed wire, sign-off
     - 2,553,397 um, 334,579 vias
     - 2,485,628 um
   * - workload power, sign-off
     - 21.23 mW
     - 23.05 mW
   * - workload power, own with fill
     - 18.45 mW
     - 20.31 mW
   * - clock tree: buffers, routed wire of the clock nets, power by sign-off, balance rounds that moved
     - 1,228 buffers, 175,058 um on 1,332 nets, 3.67 mW, 6 of 6
     - 1,477 buffers, 194,490 um on 1,579 nets, 4.98 mW, 6 of 6
   * - clock skew, sign-off and own with fill (slow, fast)
     - 0.112 ns; 0.140 and 0.069 ns
     - 0.109 ns; 0.128 and 0.088 ns
   * - setup, func at 6.667 ns, sign-off and own with fill
     - +0.240 ns; +0.060 ns
     - +0.238 ns; +0.163 ns
   * - hold at the fast corner, sign-off and own with fill
     - +0.078 ns; +0.079 ns
     - +0.064 ns; +0.064 ns
   * - NCO loop setup, own with fill, slow and fast
     - +0.288 and +2.024 ns
     - +0.254 and +1.962 ns
   * - two-cycle reads, own with fill (256 endpoints)
     - setup +5.038 and +10.150 ns, hold +5.967 and +2.142 ns (slow, fast)
     - none
   * - shift (20 ns), own with fill
     - setup +8.713 ns, hold +0.079 ns
     - setup +8.837 ns, hold +0.064 ns
   * - capture (20 ns), own with fill
     - setup +5.877, hold +0.079, recovery +6.071, removal +0.084 ns
     - setup +6.160, hold +0.050, recovery +6.352, removal +0.050 ns
   * - transitions, own with fill, worst data and clock pin
     - 0.596 and 0.214 ns, no pin over
     - 0.599 and 0.206 ns, no pin over
   * - SRAM clock wire, longest
     - 154.2 um (the gain RAM)
     - 98.4 um
   * - global-route edges over the reserved capacity
     - 0
     - 0
   * - static IR drop, sign-off
     - 0.50%
     - 0.30%
   * - DRC, LVS, antennas, density, TopMetal2 spacing
     - clean; Metal2 37.93% and Metal3 40.56% with fill
     - clean; Metal2 35.8% and Metal3 38.7%
   * - coverage and mutants (default draw), design's own bench
     - lines 99.9%, branches 99.5%; 93.3% and 95.0% by the design's own bench (93.3% and 100% with
       the bound checkers' bench), second draw 93.3% and 100%
     - 99.9%, 99.5%; 93.3% and 95.0% in release 3.1, not measured now (below)

Power by group, sign-off (mW):

.. list-table::
   :header-rows: 1

   * - group
     - ``contrail_bht_512``
     - ``contrail_bht``
   * - registers
     - 10.59
     - 10.45
   * - clock gates
     - 0.17
     - 0.17
   * - clock tree buffers
     - 3.67
     - 4.98
   * - combinational logic
     - 2.13
     - 2.16
   * - repair and port buffers (hold buffers among them)
     - 2.82 (0.22)
     - 3.48 (0.86)
   * - macros
     - 1.84
     - 1.81
   * - total
     - 21.23
     - 23.05

By unit, the top level, which holds the repair and port buffers and the
free tree, falls from 9.71 to 8.06 mW, the pilot tracker from 0.51 to 0.40
mW and the correlator array from 2.40 to 2.24 mW with their gated tree
buffers, and the pass-through rises from 4.34 to 4.53 mW. Every other unit
moves by under 0.1 mW. The four deeper RAMs take 0.094, 0.090, 0.057 and
0.057 mW (0.088, 0.085, 0.050 and 0.050). The derivative's tree is smaller
because its macros stand in two rows beside the band rather than in a stack
across it: no branch runs round a stack, and the hold repair added fewer
buffers (0.22 against 0.86 mW). Run 39, on the netlist before the
first-enable fix, drew 21.02 mW with 1,187 tree buffers and needed four
balance rounds; run 43 used all six.

Setup endpoints under 0.3 ns at the slow corner by class, own timing with
fill (``scripts/path_classes.py``, the two-cycle reads apart):

.. list-table::
   :header-rows: 1

   * - class
     - ``contrail_bht_512``, worst (ns), endpoints
     - ``contrail_bht``, worst (ns), endpoints
   * - two-cycle SRAM reads
     - +5.038, 0
     - none
   * - clock gate enables
     - +0.079, 1
     - +0.281, 1
   * - SRAM reads and writes
     - none under 0.3, 0
     - +0.207, 29
   * - NCO loop and other port paths
     - +0.180, 20
     - +0.254, 7
   * - pilot tracker
     - +0.060, 38
     - +0.178, 34
   * - correlator array
     - +0.127, 5
     - none under 0.3, 0
   * - the rest
     - +0.126, 41
     - +0.163, 34
   * - total
     - +0.060, 105
     - +0.163, 105

Size
~~~~

The derivative adds, by name: one bit to each entry register of the
predictor (next, current and pipeline entry), its divide's remainder and
divisor, ``PLAN_LENGTH``, the host write entry, the history port's fill
count, address and scan counters and the record output's sequence number
(12 registers); one stage of the history port's read pipeline; two
registers and two capture clock gates of the predictor's two-cycle reads.
Run 39's RTL also had one register for a tracking enable's read, which the
first-enable fix took out. Run 39's netlist had 230 logic cells fewer than
release 3.1's, and run 43's has 167 more (35,283): the fix moved one
register and a few gates, and synthesis restructured the rest, the NCO
among it, by about 400 cells. We read both as the spread between syntheses
of units that did not change, not as a cost of the function.

Release 3.1's configuration
---------------------------

``contrail_bht`` rebuilds to release 3.1's layout. Its synthesized netlist
equals release 3.1's but for the names of the four single-port macros, which
gain their wrapper's generate branch (``u_state_ram.g_256.u_macro``). The
checks (Verification, Release 3.1's configuration):

* ``make check-fingerprint``, in CI: release 3.1's cells and connections,
  35,852 cells of 49 types, equal.
* ``make check-release-3-1-layout``: release 3.1's GDS rebuilt from commit
  0ca3839 and the working tree's, every one of 42 layers with an empty XOR
  and equal texts; the final DEFs identical once the four macro names are
  mapped (914,048 lines).
* ``make release-3-1-bench``: release 3.1's bench and model pass unchanged,
  11 of 11 runs, on the RTL and on the final netlist.
* ``make lockstep``: every run of the present bench, ``read_collisions``
  included, on the working RTL and release 3.1's, every output port equal
  in every cycle.
* ``make equivalence-3-1``: the working RTL equal to release 3.1's
  synthesized RTL (exit 0).

A whole sign-off of ``contrail_bht`` passed every check but the record,
which lacked the new figure ``bench_plan_entry`` (written by ``--record
--only bench``), and stands open on the rows of tb/pending alone.

Errata of release 3.1
---------------------

* The new bench run ``read_collisions`` fails on release 3.1's RTL: a dwell
  that starts while a tracking enable's read is in flight (4 to 6 cycles
  after the enable's handshake) is left untracked, where the specification
  tracks it as a stale start. Software that starts no dwell within 16
  cycles of a tracking enable's handshake, as the interface document asks,
  is not affected. The run, and the coverage, mutant and gate simulation
  checks that need every run to pass, stand on ``contrail_bht``'s pending
  list; release 3.1's RTL does not change in this release. The derivative
  tracks such a start as a stale start, and passes.
* Two dwell records in consecutive cycles leave the first record's history
  entry with an old timing word (review row R3). Both configurations keep
  this behaviour, which the interface document now states.

Sign-off notes
--------------

Release 4.0 is the tree of commit 617ac78. We cloned it with an empty build
folder beside the specification's limits and ran ``make signoff`` (60 min 56
s, exit 0), then ``signoff run signoff/contrail_bht_512.toml --release`` and
looked at the views that ``make signoff`` builds.

* ``contrail_bht``: SIGNOFF OPEN (26 checks passed; bench, coverage, mutants
  and gate simulation open on the rows of tb/pending alone), every own check
  passed, among them the lockstep with release 3.1's RTL (12 runs equal at
  every port), release 3.1's bench, the equivalence with release 3.1's RTL,
  the netlist fingerprint and the layout against release 3.1's rebuilt one
  (every layer's XOR empty). Its release run allows nothing open and was
  not run.
* ``contrail_bht_512``: SIGNOFF PASS (30 checks), every own check passed,
  and its final DEF and GDS are byte-identical to run 43's. The figures
  equal run 43's record in runs/signoff.csv. The release run gave SIGNOFF
  PASS (30 checks) in 8 min 57 s.

An earlier candidate, commit 0d5472d, was signed off in the same way (62
min 46 s, SIGNOFF PASS for the derivative at run 39, its release run
passed). Its derivative left the first start after a first tracking enable
untracked (:doc:`first_enable_512`), and it is superseded by this tree.

What the sign-off command's notes leave out, and what we did about each:

* Its check of the final netlist against the RTL leaves 213 of 18,898
  compare points (run 43) to random cycles, in the complex multiplier; our
  equivalence check proves the whole final netlist of each block (exit 0).
* Its exception check does not prove the multicycle paths of the two-cycle
  reads; the bound checkers assert them in every run of the extra bench,
  and the planted accesses are caught (``make CONFIG=contrail_bht_512
  checker-cases``, in CI and in ``make signoff``).
* Its power comes from a run without cell delays, so glitch power is left
  out; ours with fill uses the same activity.
* Its DRC and LVS take the macros as black boxes, and its DRC leaves density
  out; our density check on the filled GDS passed.
* Its crossing check does not search shift mode, which only shifts the
  chains; our scan simulation shifts every chain on the final netlist.
* Mutants: register_bank.sv:124 and pilot_tracker.sv:514 survive and are
  proved to change no port (``make mutant-proofs``); angle_estimator.sv:201
  survives the second draw as in earlier releases. predictor.sv:364, which
  survived on run 39's RTL, showed the first-enable fault that run 43's RTL
  fixes, and its expression is gone (doc/verification.rst).

Run 15: clock tree, fill and closing sign-off
=============================================

Run 15 is ``make signoff`` from an empty build folder at commit 02fd167. It
takes in the changes since run 10:

* the tree's estimates from the extraction rules and each SRAM clock buffer
  beside its leaf (run 11, runs/clock_tree_skew.rst);
* a scan output's buffer that drives its port alone (run 12); before, the
  ``sb_out[54]`` output buffer hung behind the ``scan_out[7]`` buffer, and the
  Liberty view's arc for that port came out 1.5 ns off the flat timing;
* metal fill after routing on every layer the block owns, kept off the layers
  above and below each clock wire and 0.45 um beside it, with our extraction
  reading the filled database;
* plain SDC views, the views checks, the kit's density deck, the bound
  checkers and the worst-path tables in ``make signoff``.

The RTL is unchanged since commit dc5d19f.

Sign-off
--------

Every check of the sign-off command passed, and the figures lay within the
record's 2% of runs/signoff.csv from run 10::

    PASS  slack        36 of 36 items passed, 48 s
    PASS  gatesim      16 of 16 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 139 s
    PASS  ir           2 of 2 items passed, 233 s
    PASS  lvs          11 of 11 items passed, 267 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS contrail_bht: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --record`` on the same build then wrote runs/signoff.csv from
this run, die area included (2,289,579 um2 against the goal of at most
2,300,000).

Our own checks in the same ``make signoff`` all passed::

    PASS view constraints: 4 cases within 0.001 ns
    PASS liberty views: 2 corners within 5.0 ps
    PASS topmetal2: closest wide lines 6.00 um apart over a 2052.3 um run (at least 5.0 um needed), y 37.00-47.00 and 53.00-63.00 um
    PASS antenna: no marker, 31 rules run
    PASS density: every layer of the block within its range, no marker of the block's rules
    PASS four-state reset check: no control output unknown in 9552 cycles after the release
    PASS scan shift: 8 chains, 1470 shifts, every pattern bit seen at its scan output
    PASS gate latencies on the final netlist: pilot 17 cycles (bound 21), pass-through 2 cycles, 4 runs

Each bad input in tests/cases failed its check, and the GDS before fill
failed the density check.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 15
   * - setup slack, func slow (ns, sign-off / own)
     - 0.345 / 0.280
     - 0.322 / 0.155 with fill
   * - hold slack, fast (ns, sign-off / own)
     - 0.075 / 0.075
     - 0.042 / 0.068 with fill
   * - NCO loop setup slack, slow / fast (ns, own)
     - 0.426 / 2.382
     - 0.568 / 2.430
   * - NCO loop hold slack, slow / fast (ns, own)
     - 0.512 / 0.178
     - 0.493 / 0.176
   * - clock skew, slow (ns, sign-off)
     - 0.132
     - 0.119
   * - clock latency, slow (ns, sign-off mean)
     - 1.377
     - 1.372
   * - port skew (ns, sign-off)
     - 0.065
     - 0.084
   * - clock slew at the registers (ps, sign-off)
     - 54.8
     - 66.5
   * - power on the workload (mW)
     - 32.9
     - 32.3
   * - static drop, VDD / VSS (%)
     - 0.083 / 0.059
     - 0.092 / 0.057
   * - cell area (um2)
     - 766,247
     - 759,092
   * - global route over the reserved capacity
     - 8 edges, 8 tracks
     - 18 edges, 19 tracks
   * - metal fill
     - none
     - every layer of the block within the kit's range

Our own timing on the filled layout::

    mode   corner    setup setup_tns     hold  hold_tns   insert     skew    port     slew      nco
    func   slow     0.155     0.000    0.234     0.000    1.492    0.095   0.054    0.164    0.568
    func   fast     2.289     0.000    0.068     0.000    0.655    0.073   0.046    0.080    2.430
    shift  slow     8.628     0.000    0.234     0.000    1.492    0.095   0.054    0.164        -
    shift  fast    10.490     0.000    0.068     0.000    0.655    0.073   0.046    0.080        -

Skew here is the spread of late arrivals with derates (run 10 read 0.142 and
0.058 by this measure). Own setup is 0.167 ns below sign-off's, which does
not see fill. About 0.065 ns of that lay between the two extractions already
in run 10, without fill, and the rest is the fill.

Hold at the fast corner fell by sign-off's measure from 0.075 to 0.042 ns. The
worst path runs from ``smp_in_tdata[12]`` through one buffer into
``u_sample_input``. Input budgets count from the clock arrival at a reference
register near the mean, and this register's clock arrives 47 ps later than
that reference in our timing. Sign-off's port skew rose from 0.065 to
0.084 ns, while our own offset of the port registers from the mean fell
(0.073 to 0.054 ns at the slow corner).

Worst paths
-----------

The tables below are written by scripts/path_table.py (``make paths``) from
this run's reports. Launch clock is the clock arrival at the start register
(for an input, at the reference register of its budget), and skew is the
capture clock's arrival less the launch's. On setup paths it holds the
derates' spread of about 0.13 ns, since the capture clock is taken early and
the launch late. The setup or hold column is the library's time at the end
register.

.. list-table:: setup, func, slow (func_slow.paths_setup.rpt)
   :header-rows: 1

   * - start (unit)
     - end (unit)
     - depth (buffers)
     - cell ns
     - wire ns
     - launch clock / skew ns
     - setup or hold ns
     - slack ns
   * - u_pilot_tracker.early_y[19]$_DFF_PP0_ (u_pilot_tracker)
     - u_pilot_tracker.middle_y[19]$_DFF_PP0_ (u_pilot_tracker)
     - 37 (5)
     - 6.388
     - 0.003
     - 1.432 / -0.140
     - -0.346
     - +0.155
   * - u_correlator_array.dump_select[31]$_DFF_PP0_ (u_correlator_array)
     - u_correlator_array.dump_sum[15]$_DFF_PP0_ (u_correlator_array)
     - 18 (1)
     - 6.289
     - 0.012
     - 1.436 / -0.152
     - -0.341
     - +0.219
   * - u_pilot_tracker.early_y[19]$_DFF_PP0_ (u_pilot_tracker)
     - u_pilot_tracker.middle_y[13]$_DFF_PP0_ (u_pilot_tracker)
     - 35 (5)
     - 6.317
     - 0.003
     - 1.432 / -0.140
     - -0.350
     - +0.222
   * - u_correlator_array.dump_select[31]$_DFF_PP0_ (u_correlator_array)
     - u_correlator_array.dump_sum[31]$_DFF_PP0_ (u_correlator_array)
     - 18 (1)
     - 6.280
     - 0.012
     - 1.436 / -0.152
     - -0.341
     - +0.228
   * - u_derotator.u_complex_multiplier.result_in_phase[0]$_DFF_PP0_ (u_derotator)
     - u_pilot_tracker.sum_in_phase[17]$_DFFE_PP0P_ (u_pilot_tracker)
     - 29 (7)
     - 6.198
     - 0.043
     - 1.451 / -0.150
     - -0.318
     - +0.258

.. list-table:: hold, func, fast (func_fast.paths_hold.rpt)
   :header-rows: 1

   * - start (unit)
     - end (unit)
     - depth (buffers)
     - cell ns
     - wire ns
     - launch clock / skew ns
     - setup or hold ns
     - slack ns
   * - u_reset_synchronizer.stage1$_DFF_PN0_ (u_reset_synchronizer)
     - u_reset_synchronizer.stage2$_DFF_PN0_ (u_reset_synchronizer)
     - 0 (0)
     - 0.109
     - 0.000
     - 0.556 / +0.059
     - -0.018
     - +0.068
   * - smp_in_tdata[12] (smp_in_tdata)
     - u_sample_input.sample_quadrature[2]$_DFF_PP0_ (u_sample_input)
     - 1 (1)
     - 0.069
     - 0.001
     - 0.549 / +0.047
     - -0.099
     - +0.072
   * - smp_in_tdata[7] (smp_in_tdata)
     - u_sample_input.sample_in_phase[7]$_DFF_PP0_ (u_sample_input)
     - 2 (2)
     - 0.082
     - 0.000
     - 0.549 / +0.049
     - -0.092
     - +0.076
   * - sb_in[158] (sb_in)
     - u_softbit_passthrough.south_stage[158]$_DFF_P_ (u_softbit_passthrough)
     - 1 (1)
     - 0.090
     - 0.010
     - 0.549 / +0.065
     - -0.094
     - +0.079
   * - smp_in_tdata[2] (smp_in_tdata)
     - u_sample_input.sample_in_phase[2]$_DFF_PP0_ (u_sample_input)
     - 2 (2)
     - 0.088
     - 0.000
     - 0.549 / +0.049
     - -0.092
     - +0.082


All five setup paths are set by logic depth, with wire under 0.05 ns:

* ``u_pilot_tracker`` from ``early_y`` to ``middle_y``: 35 to 37 cells
  between the phase error CORDIC's early and middle registers, 6.3 to 6.4 ns
  of cell delay;
* ``u_correlator_array`` from ``dump_select`` to ``dump_sum``: the dump mux
  and the sum, 18 cells;
* from the derotator's complex multiplier into the pilot tracker's
  accumulator: 29 cells.

The scan flip-flop's setup time (0.32 to 0.35 ns) and the derates' spread
take the rest. If the clock had to go faster, the next change would be one
more stage in the pilot tracker's CORDIC (fewer iterations a stage) and a
split of the correlator's dump sum, each a cycle of latency that the
pilot budget (17 of 21 cycles) and the record budget (11 spare) can take. The
hold paths are the reset synchronizer's two stages, joined without logic,
and input ports one or two buffers from their registers, which the repair
left near its margin.

Not checked
-----------

* The sign-off command's extraction does not see fill. The figures with fill
  are our own extraction and timing.
* The density deck ran outside the sign-off command, since its TopMetal2
  rule fails on the block alone (``make density``; doc/integration.rst).
* Review row 11 stays open: global routing ends 18 gcell edges 19 tracks
  over the reserved capacity, none short of real tracks, and detailed
  routing is clean.

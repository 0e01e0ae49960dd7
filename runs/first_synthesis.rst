First synthesis and the choice of K
===================================

We synthesized the full RTL at the slow corner (1.08 V, 125 C) against the
func constraints, first at the planned 48 offsets and then at 32, to set
``NUM_OFFSETS`` as the specification's sizing rule asks. The counts are the
``logic_cells`` figure of ``build/flow/synth_counts.txt`` (cells before scan,
buffers, ties and macros aside).

.. list-table::
   :header-rows: 1

   * - K
     - logic cells
     - registers
     - buffers
     - cell area (um2)
   * - 48
     - 44,488
     - 6,293
     - 1,183
     - 692,789
   * - 32
     - 39,931
     - 5,619
     - 990
     - 614,925

The correlator array costs about 280 cells an offset, against the plan's 200.
The rest is over the plan too: the predictor alone is about 6,300 cells and the
record output and history about 3,800, mostly hold multiplexers, since the
kit's flip-flops have no enable. K = 32 is the legal value nearest 32,000
cells, and it still leaves the count 25% above the plan, so the specification
now plans 40,000 cells. The locked ceiling of 64,000 is unchanged.

At K = 32 the synthesis estimate met 7.14 ns by 0.02 ns, with the latest path
inside the pilot tracker's phase-error CORDIC.

Not done here: no function was cut and nothing was padded. We did not try to
shrink the control units below their first form.

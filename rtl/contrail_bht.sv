// Beam-hopping superframe timing tracker with derotator, SOSF correlator, pilot tracker, predictor and soft-bit pass-through.
module contrail_bht #(
  parameter int NUM_OFFSETS = 32,
  parameter int PLAN_DEPTH  = 256
) (
`include "contrail_bht_ports.svh"
);

`include "contrail_bht_body.svh"

endmodule

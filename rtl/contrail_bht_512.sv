// Contrail-BHT-512, the tracker with 512-entry plans and a history of 512 dwells.
module contrail_bht_512 #(
  parameter int NUM_OFFSETS = 32,
  parameter int PLAN_DEPTH  = 512
) (
`include "contrail_bht_ports.svh"
);

`include "contrail_bht_body.svh"

endmodule

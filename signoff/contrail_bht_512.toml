include = "signoff/contrail_bht_512.limits.toml"
design = "designs/contrail_bht_512.json"

# The same testbench with its checkers bound into the clock gate cells, the
# units and the RAM wrappers, which the design check does not allow in the
# main bench. It runs every test with +gate_checks, so a build without the
# checkers fails.
[[extra_bench]]
top = "contrail_bht_tb"
files = ["model/contrail_bht_model_pkg.sv", "tb/contrail_bht_tb.sv", "tb/contrail_bht_checkers.sv"]
inc = ["tb", "model"]
defines = ["CONTRAIL_BHT_512"]
plusargs = [
  "+test=workload +gate_checks",
  "+test=reset +gate_checks",
  "+test=config_errors +gate_checks",
  "+test=backpressure +gate_checks",
  "+test=readback +gate_checks",
  "+test=review_correlator +gate_checks",
  "+test=review_predictor +gate_checks",
  "+test=review_pilot +gate_checks",
  "+test=short_dwells +gate_checks",
  "+test=stale_dwells +gate_checks",
  "+test=order_free_gain +gate_checks",
  "+test=read_collisions +gate_checks",
]

[files]
synth = "build/flow_512/synth.v"
def = "build/flow_512/final.def"
gds = "build/flow_512/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/contrail_bht_512_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/contrail_bht_512_shift.sdc"]

# rst_n is asynchronous (the specification's clocks and reset) and reaches only
# the clears of the two-stage reset synchronizer, which releases the block's
# resets in step with clk. In shift mode scan_mode bypasses the synchronizer and
# rst_n is held high, so the entry serves the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_synchronizer.stage1", "u_reset_synchronizer.stage2"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow"

# The chip feeds the block from TopMetal2 pairs running east-west every 100 um,
# each line 10 um wide and 6 um from its partner. The feed points are the lines'
# middles where they cross the block's TopMetal1 straps, written by
# `make power-sources CONFIG=contrail_bht_512` (scripts/power_sources.py) from
# the final DEF.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 79.80, 42.00],
  ["TopMetal1", 79.80, 142.00],
  ["TopMetal1", 79.80, 242.00],
  ["TopMetal1", 79.80, 342.00],
  ["TopMetal1", 79.80, 442.00],
  ["TopMetal1", 79.80, 542.00],
  ["TopMetal1", 79.80, 642.00],
  ["TopMetal1", 79.80, 742.00],
  ["TopMetal1", 79.80, 842.00],
  ["TopMetal1", 79.80, 942.00],
  ["TopMetal1", 79.80, 1042.00],
  ["TopMetal1", 79.80, 1142.00],
  ["TopMetal1", 179.80, 42.00],
  ["TopMetal1", 179.80, 142.00],
  ["TopMetal1", 179.80, 242.00],
  ["TopMetal1", 179.80, 342.00],
  ["TopMetal1", 179.80, 442.00],
  ["TopMetal1", 179.80, 542.00],
  ["TopMetal1", 179.80, 642.00],
  ["TopMetal1", 179.80, 742.00],
  ["TopMetal1", 179.80, 842.00],
  ["TopMetal1", 179.80, 942.00],
  ["TopMetal1", 179.80, 1042.00],
  ["TopMetal1", 179.80, 1142.00],
  ["TopMetal1", 279.80, 42.00],
  ["TopMetal1", 279.80, 142.00],
  ["TopMetal1", 279.80, 242.00],
  ["TopMetal1", 279.80, 342.00],
  ["TopMetal1", 279.80, 442.00],
  ["TopMetal1", 279.80, 542.00],
  ["TopMetal1", 279.80, 642.00],
  ["TopMetal1", 279.80, 742.00],
  ["TopMetal1", 279.80, 842.00],
  ["TopMetal1", 279.80, 942.00],
  ["TopMetal1", 279.80, 1042.00],
  ["TopMetal1", 279.80, 1142.00],
  ["TopMetal1", 379.80, 42.00],
  ["TopMetal1", 379.80, 142.00],
  ["TopMetal1", 379.80, 242.00],
  ["TopMetal1", 379.80, 342.00],
  ["TopMetal1", 379.80, 442.00],
  ["TopMetal1", 379.80, 542.00],
  ["TopMetal1", 379.80, 642.00],
  ["TopMetal1", 379.80, 742.00],
  ["TopMetal1", 379.80, 842.00],
  ["TopMetal1", 379.80, 942.00],
  ["TopMetal1", 379.80, 1042.00],
  ["TopMetal1", 379.80, 1142.00],
  ["TopMetal1", 479.80, 42.00],
  ["TopMetal1", 479.80, 142.00],
  ["TopMetal1", 479.80, 242.00],
  ["TopMetal1", 479.80, 342.00],
  ["TopMetal1", 479.80, 442.00],
  ["TopMetal1", 479.80, 542.00],
  ["TopMetal1", 479.80, 642.00],
  ["TopMetal1", 479.80, 742.00],
  ["TopMetal1", 479.80, 842.00],
  ["TopMetal1", 479.80, 942.00],
  ["TopMetal1", 479.80, 1042.00],
  ["TopMetal1", 479.80, 1142.00],
  ["TopMetal1", 579.80, 42.00],
  ["TopMetal1", 579.80, 142.00],
  ["TopMetal1", 579.80, 242.00],
  ["TopMetal1", 579.80, 342.00],
  ["TopMetal1", 579.80, 442.00],
  ["TopMetal1", 579.80, 542.00],
  ["TopMetal1", 579.80, 642.00],
  ["TopMetal1", 579.80, 742.00],
  ["TopMetal1", 579.80, 842.00],
  ["TopMetal1", 579.80, 942.00],
  ["TopMetal1", 579.80, 1042.00],
  ["TopMetal1", 579.80, 1142.00],
  ["TopMetal1", 679.80, 42.00],
  ["TopMetal1", 679.80, 142.00],
  ["TopMetal1", 679.80, 242.00],
  ["TopMetal1", 679.80, 342.00],
  ["TopMetal1", 679.80, 442.00],
  ["TopMetal1", 679.80, 542.00],
  ["TopMetal1", 679.80, 642.00],
  ["TopMetal1", 679.80, 742.00],
  ["TopMetal1", 679.80, 842.00],
  ["TopMetal1", 679.80, 942.00],
  ["TopMetal1", 679.80, 1042.00],
  ["TopMetal1", 679.80, 1142.00],
  ["TopMetal1", 779.80, 42.00],
  ["TopMetal1", 779.80, 142.00],
  ["TopMetal1", 779.80, 242.00],
  ["TopMetal1", 779.80, 342.00],
  ["TopMetal1", 779.80, 442.00],
  ["TopMetal1", 779.80, 542.00],
  ["TopMetal1", 779.80, 642.00],
  ["TopMetal1", 779.80, 742.00],
  ["TopMetal1", 779.80, 842.00],
  ["TopMetal1", 779.80, 942.00],
  ["TopMetal1", 779.80, 1042.00],
  ["TopMetal1", 779.80, 1142.00],
  ["TopMetal1", 879.80, 42.00],
  ["TopMetal1", 879.80, 142.00],
  ["TopMetal1", 879.80, 242.00],
  ["TopMetal1", 879.80, 342.00],
  ["TopMetal1", 879.80, 442.00],
  ["TopMetal1", 879.80, 542.00],
  ["TopMetal1", 879.80, 642.00],
  ["TopMetal1", 879.80, 742.00],
  ["TopMetal1", 879.80, 842.00],
  ["TopMetal1", 879.80, 942.00],
  ["TopMetal1", 879.80, 1042.00],
  ["TopMetal1", 879.80, 1142.00],
  ["TopMetal1", 979.80, 42.00],
  ["TopMetal1", 979.80, 142.00],
  ["TopMetal1", 979.80, 242.00],
  ["TopMetal1", 979.80, 342.00],
  ["TopMetal1", 979.80, 442.00],
  ["TopMetal1", 979.80, 542.00],
  ["TopMetal1", 979.80, 642.00],
  ["TopMetal1", 979.80, 742.00],
  ["TopMetal1", 979.80, 842.00],
  ["TopMetal1", 979.80, 942.00],
  ["TopMetal1", 979.80, 1042.00],
  ["TopMetal1", 979.80, 1142.00],
  ["TopMetal1", 1079.80, 42.00],
  ["TopMetal1", 1079.80, 142.00],
  ["TopMetal1", 1079.80, 242.00],
  ["TopMetal1", 1079.80, 342.00],
  ["TopMetal1", 1079.80, 442.00],
  ["TopMetal1", 1079.80, 542.00],
  ["TopMetal1", 1079.80, 642.00],
  ["TopMetal1", 1079.80, 742.00],
  ["TopMetal1", 1079.80, 842.00],
  ["TopMetal1", 1079.80, 942.00],
  ["TopMetal1", 1079.80, 1042.00],
  ["TopMetal1", 1079.80, 1142.00],
  ["TopMetal1", 1179.80, 42.00],
  ["TopMetal1", 1179.80, 142.00],
  ["TopMetal1", 1179.80, 242.00],
  ["TopMetal1", 1179.80, 342.00],
  ["TopMetal1", 1179.80, 442.00],
  ["TopMetal1", 1179.80, 542.00],
  ["TopMetal1", 1179.80, 642.00],
  ["TopMetal1", 1179.80, 742.00],
  ["TopMetal1", 1179.80, 842.00],
  ["TopMetal1", 1179.80, 942.00],
  ["TopMetal1", 1179.80, 1042.00],
  ["TopMetal1", 1179.80, 1142.00],
  ["TopMetal1", 1279.80, 42.00],
  ["TopMetal1", 1279.80, 142.00],
  ["TopMetal1", 1279.80, 242.00],
  ["TopMetal1", 1279.80, 342.00],
  ["TopMetal1", 1279.80, 442.00],
  ["TopMetal1", 1279.80, 542.00],
  ["TopMetal1", 1279.80, 642.00],
  ["TopMetal1", 1279.80, 742.00],
  ["TopMetal1", 1279.80, 842.00],
  ["TopMetal1", 1279.80, 942.00],
  ["TopMetal1", 1279.80, 1042.00],
  ["TopMetal1", 1279.80, 1142.00],
  ["TopMetal1", 1379.80, 42.00],
  ["TopMetal1", 1379.80, 142.00],
  ["TopMetal1", 1379.80, 242.00],
  ["TopMetal1", 1379.80, 342.00],
  ["TopMetal1", 1379.80, 442.00],
  ["TopMetal1", 1379.80, 542.00],
  ["TopMetal1", 1379.80, 642.00],
  ["TopMetal1", 1379.80, 742.00],
  ["TopMetal1", 1379.80, 842.00],
  ["TopMetal1", 1379.80, 942.00],
  ["TopMetal1", 1379.80, 1042.00],
  ["TopMetal1", 1379.80, 1142.00],
  ["TopMetal1", 1479.80, 42.00],
  ["TopMetal1", 1479.80, 142.00],
  ["TopMetal1", 1479.80, 242.00],
  ["TopMetal1", 1479.80, 342.00],
  ["TopMetal1", 1479.80, 442.00],
  ["TopMetal1", 1479.80, 542.00],
  ["TopMetal1", 1479.80, 642.00],
  ["TopMetal1", 1479.80, 742.00],
  ["TopMetal1", 1479.80, 842.00],
  ["TopMetal1", 1479.80, 942.00],
  ["TopMetal1", 1479.80, 1042.00],
  ["TopMetal1", 1479.80, 1142.00],
  ["TopMetal1", 1579.80, 42.00],
  ["TopMetal1", 1579.80, 142.00],
  ["TopMetal1", 1579.80, 242.00],
  ["TopMetal1", 1579.80, 342.00],
  ["TopMetal1", 1579.80, 442.00],
  ["TopMetal1", 1579.80, 542.00],
  ["TopMetal1", 1579.80, 642.00],
  ["TopMetal1", 1579.80, 742.00],
  ["TopMetal1", 1579.80, 842.00],
  ["TopMetal1", 1579.80, 942.00],
  ["TopMetal1", 1579.80, 1042.00],
  ["TopMetal1", 1579.80, 1142.00],
  ["TopMetal1", 1679.80, 42.00],
  ["TopMetal1", 1679.80, 142.00],
  ["TopMetal1", 1679.80, 242.00],
  ["TopMetal1", 1679.80, 342.00],
  ["TopMetal1", 1679.80, 442.00],
  ["TopMetal1", 1679.80, 542.00],
  ["TopMetal1", 1679.80, 642.00],
  ["TopMetal1", 1679.80, 742.00],
  ["TopMetal1", 1679.80, 842.00],
  ["TopMetal1", 1679.80, 942.00],
  ["TopMetal1", 1679.80, 1042.00],
  ["TopMetal1", 1679.80, 1142.00],
  ["TopMetal1", 1779.80, 42.00],
  ["TopMetal1", 1779.80, 142.00],
  ["TopMetal1", 1779.80, 242.00],
  ["TopMetal1", 1779.80, 342.00],
  ["TopMetal1", 1779.80, 442.00],
  ["TopMetal1", 1779.80, 542.00],
  ["TopMetal1", 1779.80, 642.00],
  ["TopMetal1", 1779.80, 742.00],
  ["TopMetal1", 1779.80, 842.00],
  ["TopMetal1", 1779.80, 942.00],
  ["TopMetal1", 1779.80, 1042.00],
  ["TopMetal1", 1779.80, 1142.00],
]
sources.VSS = [
  ["TopMetal1", 29.80, 58.00],
  ["TopMetal1", 29.80, 158.00],
  ["TopMetal1", 29.80, 258.00],
  ["TopMetal1", 29.80, 358.00],
  ["TopMetal1", 29.80, 458.00],
  ["TopMetal1", 29.80, 558.00],
  ["TopMetal1", 29.80, 658.00],
  ["TopMetal1", 29.80, 758.00],
  ["TopMetal1", 29.80, 858.00],
  ["TopMetal1", 29.80, 958.00],
  ["TopMetal1", 29.80, 1058.00],
  ["TopMetal1", 29.80, 1158.00],
  ["TopMetal1", 129.80, 58.00],
  ["TopMetal1", 129.80, 158.00],
  ["TopMetal1", 129.80, 258.00],
  ["TopMetal1", 129.80, 358.00],
  ["TopMetal1", 129.80, 458.00],
  ["TopMetal1", 129.80, 558.00],
  ["TopMetal1", 129.80, 658.00],
  ["TopMetal1", 129.80, 758.00],
  ["TopMetal1", 129.80, 858.00],
  ["TopMetal1", 129.80, 958.00],
  ["TopMetal1", 129.80, 1058.00],
  ["TopMetal1", 129.80, 1158.00],
  ["TopMetal1", 229.80, 58.00],
  ["TopMetal1", 229.80, 158.00],
  ["TopMetal1", 229.80, 258.00],
  ["TopMetal1", 229.80, 358.00],
  ["TopMetal1", 229.80, 458.00],
  ["TopMetal1", 229.80, 558.00],
  ["TopMetal1", 229.80, 658.00],
  ["TopMetal1", 229.80, 758.00],
  ["TopMetal1", 229.80, 858.00],
  ["TopMetal1", 229.80, 958.00],
  ["TopMetal1", 229.80, 1058.00],
  ["TopMetal1", 229.80, 1158.00],
  ["TopMetal1", 329.80, 58.00],
  ["TopMetal1", 329.80, 158.00],
  ["TopMetal1", 329.80, 258.00],
  ["TopMetal1", 329.80, 358.00],
  ["TopMetal1", 329.80, 458.00],
  ["TopMetal1", 329.80, 558.00],
  ["TopMetal1", 329.80, 658.00],
  ["TopMetal1", 329.80, 758.00],
  ["TopMetal1", 329.80, 858.00],
  ["TopMetal1", 329.80, 958.00],
  ["TopMetal1", 329.80, 1058.00],
  ["TopMetal1", 329.80, 1158.00],
  ["TopMetal1", 429.80, 58.00],
  ["TopMetal1", 429.80, 158.00],
  ["TopMetal1", 429.80, 258.00],
  ["TopMetal1", 429.80, 358.00],
  ["TopMetal1", 429.80, 458.00],
  ["TopMetal1", 429.80, 558.00],
  ["TopMetal1", 429.80, 658.00],
  ["TopMetal1", 429.80, 758.00],
  ["TopMetal1", 429.80, 858.00],
  ["TopMetal1", 429.80, 958.00],
  ["TopMetal1", 429.80, 1058.00],
  ["TopMetal1", 429.80, 1158.00],
  ["TopMetal1", 529.80, 58.00],
  ["TopMetal1", 529.80, 158.00],
  ["TopMetal1", 529.80, 258.00],
  ["TopMetal1", 529.80, 358.00],
  ["TopMetal1", 529.80, 458.00],
  ["TopMetal1", 529.80, 558.00],
  ["TopMetal1", 529.80, 658.00],
  ["TopMetal1", 529.80, 758.00],
  ["TopMetal1", 529.80, 858.00],
  ["TopMetal1", 529.80, 958.00],
  ["TopMetal1", 529.80, 1058.00],
  ["TopMetal1", 529.80, 1158.00],
  ["TopMetal1", 629.80, 58.00],
  ["TopMetal1", 629.80, 158.00],
  ["TopMetal1", 629.80, 258.00],
  ["TopMetal1", 629.80, 358.00],
  ["TopMetal1", 629.80, 458.00],
  ["TopMetal1", 629.80, 558.00],
  ["TopMetal1", 629.80, 658.00],
  ["TopMetal1", 629.80, 758.00],
  ["TopMetal1", 629.80, 858.00],
  ["TopMetal1", 629.80, 958.00],
  ["TopMetal1", 629.80, 1058.00],
  ["TopMetal1", 629.80, 1158.00],
  ["TopMetal1", 729.80, 58.00],
  ["TopMetal1", 729.80, 158.00],
  ["TopMetal1", 729.80, 258.00],
  ["TopMetal1", 729.80, 358.00],
  ["TopMetal1", 729.80, 458.00],
  ["TopMetal1", 729.80, 558.00],
  ["TopMetal1", 729.80, 658.00],
  ["TopMetal1", 729.80, 758.00],
  ["TopMetal1", 729.80, 858.00],
  ["TopMetal1", 729.80, 958.00],
  ["TopMetal1", 729.80, 1058.00],
  ["TopMetal1", 729.80, 1158.00],
  ["TopMetal1", 829.80, 58.00],
  ["TopMetal1", 829.80, 158.00],
  ["TopMetal1", 829.80, 258.00],
  ["TopMetal1", 829.80, 358.00],
  ["TopMetal1", 829.80, 458.00],
  ["TopMetal1", 829.80, 558.00],
  ["TopMetal1", 829.80, 658.00],
  ["TopMetal1", 829.80, 758.00],
  ["TopMetal1", 829.80, 858.00],
  ["TopMetal1", 829.80, 958.00],
  ["TopMetal1", 829.80, 1058.00],
  ["TopMetal1", 829.80, 1158.00],
  ["TopMetal1", 929.80, 58.00],
  ["TopMetal1", 929.80, 158.00],
  ["TopMetal1", 929.80, 258.00],
  ["TopMetal1", 929.80, 358.00],
  ["TopMetal1", 929.80, 458.00],
  ["TopMetal1", 929.80, 558.00],
  ["TopMetal1", 929.80, 658.00],
  ["TopMetal1", 929.80, 758.00],
  ["TopMetal1", 929.80, 858.00],
  ["TopMetal1", 929.80, 958.00],
  ["TopMetal1", 929.80, 1058.00],
  ["TopMetal1", 929.80, 1158.00],
  ["TopMetal1", 1029.80, 58.00],
  ["TopMetal1", 1029.80, 158.00],
  ["TopMetal1", 1029.80, 258.00],
  ["TopMetal1", 1029.80, 358.00],
  ["TopMetal1", 1029.80, 458.00],
  ["TopMetal1", 1029.80, 558.00],
  ["TopMetal1", 1029.80, 658.00],
  ["TopMetal1", 1029.80, 758.00],
  ["TopMetal1", 1029.80, 858.00],
  ["TopMetal1", 1029.80, 958.00],
  ["TopMetal1", 1029.80, 1058.00],
  ["TopMetal1", 1029.80, 1158.00],
  ["TopMetal1", 1129.80, 58.00],
  ["TopMetal1", 1129.80, 158.00],
  ["TopMetal1", 1129.80, 258.00],
  ["TopMetal1", 1129.80, 358.00],
  ["TopMetal1", 1129.80, 458.00],
  ["TopMetal1", 1129.80, 558.00],
  ["TopMetal1", 1129.80, 658.00],
  ["TopMetal1", 1129.80, 758.00],
  ["TopMetal1", 1129.80, 858.00],
  ["TopMetal1", 1129.80, 958.00],
  ["TopMetal1", 1129.80, 1058.00],
  ["TopMetal1", 1129.80, 1158.00],
  ["TopMetal1", 1229.80, 58.00],
  ["TopMetal1", 1229.80, 158.00],
  ["TopMetal1", 1229.80, 258.00],
  ["TopMetal1", 1229.80, 358.00],
  ["TopMetal1", 1229.80, 458.00],
  ["TopMetal1", 1229.80, 558.00],
  ["TopMetal1", 1229.80, 658.00],
  ["TopMetal1", 1229.80, 758.00],
  ["TopMetal1", 1229.80, 858.00],
  ["TopMetal1", 1229.80, 958.00],
  ["TopMetal1", 1229.80, 1058.00],
  ["TopMetal1", 1229.80, 1158.00],
  ["TopMetal1", 1329.80, 58.00],
  ["TopMetal1", 1329.80, 158.00],
  ["TopMetal1", 1329.80, 258.00],
  ["TopMetal1", 1329.80, 358.00],
  ["TopMetal1", 1329.80, 458.00],
  ["TopMetal1", 1329.80, 558.00],
  ["TopMetal1", 1329.80, 658.00],
  ["TopMetal1", 1329.80, 758.00],
  ["TopMetal1", 1329.80, 858.00],
  ["TopMetal1", 1329.80, 958.00],
  ["TopMetal1", 1329.80, 1058.00],
  ["TopMetal1", 1329.80, 1158.00],
  ["TopMetal1", 1429.80, 58.00],
  ["TopMetal1", 1429.80, 158.00],
  ["TopMetal1", 1429.80, 258.00],
  ["TopMetal1", 1429.80, 358.00],
  ["TopMetal1", 1429.80, 458.00],
  ["TopMetal1", 1429.80, 558.00],
  ["TopMetal1", 1429.80, 658.00],
  ["TopMetal1", 1429.80, 758.00],
  ["TopMetal1", 1429.80, 858.00],
  ["TopMetal1", 1429.80, 958.00],
  ["TopMetal1", 1429.80, 1058.00],
  ["TopMetal1", 1429.80, 1158.00],
  ["TopMetal1", 1529.80, 58.00],
  ["TopMetal1", 1529.80, 158.00],
  ["TopMetal1", 1529.80, 258.00],
  ["TopMetal1", 1529.80, 358.00],
  ["TopMetal1", 1529.80, 458.00],
  ["TopMetal1", 1529.80, 558.00],
  ["TopMetal1", 1529.80, 658.00],
  ["TopMetal1", 1529.80, 758.00],
  ["TopMetal1", 1529.80, 858.00],
  ["TopMetal1", 1529.80, 958.00],
  ["TopMetal1", 1529.80, 1058.00],
  ["TopMetal1", 1529.80, 1158.00],
  ["TopMetal1", 1629.80, 58.00],
  ["TopMetal1", 1629.80, 158.00],
  ["TopMetal1", 1629.80, 258.00],
  ["TopMetal1", 1629.80, 358.00],
  ["TopMetal1", 1629.80, 458.00],
  ["TopMetal1", 1629.80, 558.00],
  ["TopMetal1", 1629.80, 658.00],
  ["TopMetal1", 1629.80, 758.00],
  ["TopMetal1", 1629.80, 858.00],
  ["TopMetal1", 1629.80, 958.00],
  ["TopMetal1", 1629.80, 1058.00],
  ["TopMetal1", 1629.80, 1158.00],
  ["TopMetal1", 1729.80, 58.00],
  ["TopMetal1", 1729.80, 158.00],
  ["TopMetal1", 1729.80, 258.00],
  ["TopMetal1", 1729.80, 358.00],
  ["TopMetal1", 1729.80, 458.00],
  ["TopMetal1", 1729.80, 558.00],
  ["TopMetal1", 1729.80, 658.00],
  ["TopMetal1", 1729.80, 758.00],
  ["TopMetal1", 1729.80, 858.00],
  ["TopMetal1", 1729.80, 958.00],
  ["TopMetal1", 1729.80, 1058.00],
  ["TopMetal1", 1729.80, 1158.00],
  ["TopMetal1", 1829.80, 58.00],
  ["TopMetal1", 1829.80, 158.00],
  ["TopMetal1", 1829.80, 258.00],
  ["TopMetal1", 1829.80, 358.00],
  ["TopMetal1", 1829.80, 458.00],
  ["TopMetal1", 1829.80, 558.00],
  ["TopMetal1", 1829.80, 658.00],
  ["TopMetal1", 1829.80, 758.00],
  ["TopMetal1", 1829.80, 858.00],
  ["TopMetal1", 1829.80, 958.00],
  ["TopMetal1", 1829.80, 1058.00],
  ["TopMetal1", 1829.80, 1158.00],
]

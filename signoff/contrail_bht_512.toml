include = "signoff/contrail_bht_512.limits.toml"
design = "designs/contrail_bht_512.json"

# The same testbench with its checkers bound into the clock gate cells and
# two units, which the design check does not allow in the main bench. It runs
# every test with +gate_checks, so a build without the checkers fails.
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

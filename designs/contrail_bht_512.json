{
  "top": "contrail_bht_512",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_x64.sv",
    "rtl/softbit_passthrough.sv",
    "rtl/sample_input.sv",
    "rtl/sine_table.sv",
    "rtl/nco.sv",
    "rtl/complex_multiplier.sv",
    "rtl/derotator.sv",
    "rtl/sosf_reference.sv",
    "rtl/correlator_array.sv",
    "rtl/differential_combiner.sv",
    "rtl/peak_search.sv",
    "rtl/angle_estimator.sv",
    "rtl/pilot_tracker.sv",
    "rtl/predictor.sv",
    "rtl/register_bank.sv",
    "rtl/config_parser.sv",
    "rtl/record_output.sv",
    "rtl/history_port.sv",
    "rtl/contrail_bht_512.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "contrail_bht_tb",
    "files": [
      "model/contrail_bht_model_pkg.sv",
      "tb/contrail_bht_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "defines": [
      "CONTRAIL_BHT_512"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=config_errors",
      "+test=backpressure",
      "+test=readback",
      "+test=review_correlator",
      "+test=review_predictor",
      "+test=review_pilot",
      "+test=short_dwells",
      "+test=stale_dwells",
      "+test=order_free_gain",
      "+test=read_collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/contrail_bht_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/contrail_bht_512_settings.tcl",
    "sdc": [
      "constraints/contrail_bht_512_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

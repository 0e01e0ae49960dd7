name,figure,value
contrail_bht,bench_offsets,32
contrail_bht,bench_passthrough_latency_cycles,2
contrail_bht,bench_pilot_latency_cycles,17
contrail_bht,bench_plan_entry,2
contrail_bht,bench_record_latency_cycles,61
contrail_bht,bench_sample_rate,1
contrail_bht,cell_area_um2,758570
contrail_bht,core_area_um2,1.89038e+06
contrail_bht,die_area_um2,1.91396e+06
contrail_bht,excepted_endpoints,8
contrail_bht,exceptions,6
contrail_bht,hold_slack_ns,0.08376
contrail_bht,max_delays_ns,6.667
contrail_bht,period_ns,6.667
contrail_bht,power_mw,22.0577
contrail_bht,record_latency_margin_cycles,11
contrail_bht,setup_slack_ns,0.328099
contrail_bht,synth_cells,35630
contrail_bht,timed_endpoints,35387
contrail_bht,wire_length_um,2.51943e+06
contrail_bht_512,bench_offsets,32
contrail_bht_512,bench_passthrough_latency_cycles,2
contrail_bht_512,bench_pilot_latency_cycles,17
contrail_bht_512,bench_plan_entry,2
contrail_bht_512,bench_record_latency_cycles,61
contrail_bht_512,bench_sample_rate,1
contrail_bht_512,cell_area_um2,756242
contrail_bht_512,core_area_um2,2.27784e+06
contrail_bht_512,die_area_um2,2.30372e+06
contrail_bht_512,excepted_endpoints,1032
contrail_bht_512,exceptions,10
contrail_bht_512,hold_slack_ns,0.079488
contrail_bht_512,max_delays_ns,6.667
contrail_bht_512,multicycles,3
contrail_bht_512,period_ns,6.667
contrail_bht_512,power_mw,21.3343
contrail_bht_512,record_latency_margin_cycles,11
contrail_bht_512,setup_slack_ns,0.302955
contrail_bht_512,synth_cells,35903
contrail_bht_512,timed_endpoints,35491
contrail_bht_512,wire_length_um,2.61959e+06

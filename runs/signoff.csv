name,figure,value
contrail_bht,bench_offsets,32
contrail_bht,bench_passthrough_latency_cycles,2
contrail_bht,bench_pilot_latency_cycles,17
contrail_bht,bench_record_latency_cycles,61
contrail_bht,bench_sample_rate,1
contrail_bht,cell_area_um2,715235
contrail_bht,core_area_um2,2.16713e+06
contrail_bht,die_area_um2,2.19238e+06
contrail_bht,excepted_endpoints,8
contrail_bht,exceptions,7
contrail_bht,hold_slack_ns,0.064627
contrail_bht,max_delays_ns,7.14
contrail_bht,period_ns,7.14
contrail_bht,power_mw,25.2996
contrail_bht,record_latency_margin_cycles,11
contrail_bht,setup_slack_ns,0.356686
contrail_bht,synth_cells,35058
contrail_bht,timed_endpoints,28577
contrail_bht,wire_length_um,2.42154e+06

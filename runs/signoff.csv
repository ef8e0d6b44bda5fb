name,figure,value
arklow_mdet,anchor_latency_subcarriers,7.8125
arklow_mdet,bench_anchor_latency_cycles,250
arklow_mdet,bench_lanes,2
arklow_mdet,bench_output_latency_cycles,1792
arklow_mdet,bench_subcarrier_cycles,32
arklow_mdet,cell_area_um2,18581.6
arklow_mdet,core_area_um2,34737.8
arklow_mdet,die_area_um2,36405.8
arklow_mdet,excepted_endpoints,386
arklow_mdet,exceptions,20
arklow_mdet,hold_slack_ns,0.007463
arklow_mdet,lane_cycles_per_subcarrier,64
arklow_mdet,max_delays_ns,8.941
arklow_mdet,output_latency_subcarriers,56
arklow_mdet,period_ns,0.941
arklow_mdet,power_mw,48.3781
arklow_mdet,setup_slack_ns,0.00472
arklow_mdet,subcarrier_rate_msps,33.2094
arklow_mdet,synth_cells,125948
arklow_mdet,timed_endpoints,55840
arklow_mdet,wire_length_um,721960

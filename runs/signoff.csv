name,figure,value
achillea_lin,bench_cycles,16659
achillea_lin,bench_latency_cycles,11
achillea_lin,bench_samples_per_cycle,4
achillea_lin,cell_area_um2,9436.67
achillea_lin,core_area_um2,23217.2
achillea_lin,die_area_um2,24631.1
achillea_lin,excepted_endpoints,372
achillea_lin,exceptions,8
achillea_lin,hold_slack_ns,0.005075
achillea_lin,latency_spread_cycles,0
achillea_lin,max_delays_ns,1.6
achillea_lin,period_ns,1
achillea_lin,power_mw,84.3245
achillea_lin,setup_slack_ns,0.014559
achillea_lin,synth_cells,64172
achillea_lin,timed_endpoints,35566
achillea_lin,wire_length_um,496874
achillea_lin_eco,bench_cycles,16659
achillea_lin_eco,bench_latency_cycles,11
achillea_lin_eco,bench_samples_per_cycle,4
achillea_lin_eco,cell_area_um2,9498.8
achillea_lin_eco,core_area_um2,23217.2
achillea_lin_eco,die_area_um2,24631.1
achillea_lin_eco,excepted_endpoints,372
achillea_lin_eco,exceptions,7
achillea_lin_eco,hold_slack_ns,0.004549
achillea_lin_eco,latency_spread_cycles,0
achillea_lin_eco,max_delays_ns,1.6
achillea_lin_eco,period_ns,1
achillea_lin_eco,power_mw,84.4552
achillea_lin_eco,setup_slack_ns,0.014547
achillea_lin_eco,synth_cells,64811
achillea_lin_eco,timed_endpoints,44134
achillea_lin_eco,wire_length_um,505776

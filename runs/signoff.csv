name,figure,value
jam_match,bench_cycles,1403
jam_match,bench_latency_cycles,34
jam_match,bench_tx_bytes_per_cycle,128
jam_match,cell_area_um2,12571.2
jam_match,core_area_um2,23087.3
jam_match,die_area_um2,23430.6
jam_match,excepted_endpoints,0
jam_match,exceptions,3
jam_match,hold_slack_ns,-0.066729
jam_match,period_ns,1
jam_match,power_mw,62.1666
jam_match,setup_slack_ns,-0.436174
jam_match,synth_cells,69652
jam_match,timed_endpoints,76558
jam_match,wire_length_um,1.17745e+06
jam_slice,bench_cycles,1403
jam_slice,bench_latency_cycles,34
jam_slice,bench_tx_bytes_per_cycle,128
jam_slice,cell_area_um2,7824.98
jam_slice,core_area_um2,14990.1
jam_slice,die_area_um2,15242.5
jam_slice,excepted_endpoints,1683
jam_slice,exceptions,4
jam_slice,hold_slack_ns,0.002419
jam_slice,period_ns,1
jam_slice,power_mw,74.8753
jam_slice,setup_slack_ns,0.001776
jam_slice,synth_cells,44263
jam_slice,timed_endpoints,43113
jam_slice,wire_length_um,445816
jam_top,bench_cycles,1403
jam_top,bench_latency_cycles,34
jam_top,bench_tx_bytes_per_cycle,128
jam_top,cell_area_um2,2686.8
jam_top,core_area_um2,90526.1
jam_top,die_area_um2,90526.1
jam_top,excepted_endpoints,12
jam_top,exceptions,9
jam_top,hold_slack_ns,-0.08583
jam_top,latency_spread_cycles,0
jam_top,max_delays_ns,1
jam_top,period_ns,1
jam_top,power_mw,372.891
jam_top,setup_slack_ns,-0.363114
jam_top,synth_cells,10449
jam_top,timed_endpoints,15573
jam_top,wire_length_um,648354

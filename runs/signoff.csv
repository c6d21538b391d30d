name,figure,value
daphnis_cu,bench_address_latency_cycles,5
daphnis_cu,bench_return_latency_cycles,8
daphnis_cu,bench_warp_interval_cycles,8
daphnis_cu,bench_workload_end_ns,2063.4
daphnis_cu,bench_workload_start_ns,162.3
daphnis_cu,cell_area_um2,17069.1
daphnis_cu,core_area_um2,41362.6
daphnis_cu,die_area_um2,42270.8
daphnis_cu,excepted_endpoints,416
daphnis_cu,exceptions,14
daphnis_cu,hold_slack_ns,-0.017269
daphnis_cu,max_delays_ns,0.943
daphnis_cu,period_ns,0.943
daphnis_cu,power_mw,113.555
daphnis_cu,setup_slack_ns,-0.076803
daphnis_cu,synth_cells,105193
daphnis_cu,timed_endpoints,77300
daphnis_cu,wire_length_um,1.37274e+06

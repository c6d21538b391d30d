name,figure,value
daphnis_cu,bench_address_latency_cycles,5
daphnis_cu,bench_return_latency_cycles,8
daphnis_cu,bench_warp_interval_cycles,8
daphnis_cu,bench_workload_end_ns,2063.4
daphnis_cu,bench_workload_start_ns,162.3
daphnis_cu,cell_area_um2,16983.4
daphnis_cu,core_area_um2,41362.6
daphnis_cu,die_area_um2,42270.8
daphnis_cu,excepted_endpoints,416
daphnis_cu,exceptions,14
daphnis_cu,hold_slack_ns,-0.069099
daphnis_cu,max_delays_ns,0.943
daphnis_cu,period_ns,0.943
daphnis_cu,power_mw,115.405
daphnis_cu,setup_slack_ns,-0.351022
daphnis_cu,synth_cells,105591
daphnis_cu,timed_endpoints,79068
daphnis_cu,wire_length_um,1.34514e+06

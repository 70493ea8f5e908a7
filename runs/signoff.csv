name,figure,value
sge,bench_cycles,12979
sge,bench_idle_end_ns,11827.5
sge,bench_idle_start_ns,10009.5
sge,bench_response_latency_cycles,8
sge,bench_steady_end_ns,9955.82
sge,bench_steady_start_ns,262.247
sge,bench_sustained_nz_per_kcycle,1000
sge,cell_area_um2,7580.64
sge,core_area_um2,17613.6
sge,die_area_um2,18208
sge,excepted_endpoints,8
sge,exceptions,5
sge,hold_slack_ns,0.000462
sge,max_delays_ns,25.454
sge,period_ns,0.909
sge,power_mw,64.5254
sge,setup_slack_ns,0.031686
sge,synth_cells,39235
sge,timed_endpoints,40854
sge,wire_length_um,304335
sge_eco,bench_cycles,12979
sge_eco,bench_idle_end_ns,11827.5
sge_eco,bench_idle_start_ns,10009.5
sge_eco,bench_response_latency_cycles,8
sge_eco,bench_steady_end_ns,9955.82
sge_eco,bench_steady_start_ns,262.247
sge_eco,bench_sustained_nz_per_kcycle,1000
sge_eco,cell_area_um2,7619.3
sge_eco,core_area_um2,17613.6
sge_eco,die_area_um2,18208
sge_eco,excepted_endpoints,8
sge_eco,exceptions,5
sge_eco,hold_slack_ns,0.00035
sge_eco,max_delays_ns,25.454
sge_eco,period_ns,0.909
sge_eco,power_mw,64.5449
sge_eco,setup_slack_ns,0.025427
sge_eco,synth_cells,39114
sge_eco,timed_endpoints,40988
sge_eco,wire_length_um,306386

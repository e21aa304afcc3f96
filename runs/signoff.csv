name,figure,value
ild_tile,bench_cycles,780
ild_tile,bench_latency_cycles,7
ild_tile,bench_max_latency_cycles,13
ild_tile,bench_workload_excess_cycles,0
ild_tile,cell_area_um2,1081.46
ild_tile,core_area_um2,1884.76
ild_tile,die_area_um2,1979.76
ild_tile,excepted_endpoints,0
ild_tile,exceptions,2
ild_tile,hold_slack_ns,0.010625
ild_tile,period_ns,1.111
ild_tile,power_mw,2.14017
ild_tile,setup_slack_ns,0.027838
ild_tile,synth_cells,8390
ild_tile,timed_endpoints,4210
ild_tile,wire_length_um,44914.4
ild_top,bench_cycles,780
ild_top,bench_latency_cycles,7
ild_top,bench_max_latency_cycles,13
ild_top,bench_workload_excess_cycles,0
ild_top,cell_area_um2,3968.15
ild_top,core_area_um2,27194.7
ild_top,die_area_um2,27737.6
ild_top,excepted_endpoints,336
ild_top,exceptions,17
ild_top,hold_slack_ns,0.010596
ild_top,max_delays_ns,1.111
ild_top,period_ns,1.111
ild_top,power_mw,25.7224
ild_top,setup_slack_ns,0.049334
ild_top,synth_cells,21468
ild_top,timed_endpoints,22408
ild_top,wire_length_um,330420

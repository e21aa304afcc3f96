name,figure,value
ild_tile,bench_cycles,3077
ild_tile,bench_latency_cycles,7
ild_tile,bench_max_latency_cycles,12
ild_tile,bench_workload_excess_cycles,0
ild_tile,cell_area_um2,1088.09
ild_tile,core_area_um2,1884.76
ild_tile,die_area_um2,1979.76
ild_tile,excepted_endpoints,0
ild_tile,exceptions,2
ild_tile,hold_slack_ns,0.011102
ild_tile,period_ns,1.111
ild_tile,power_mw,4.84311
ild_tile,setup_slack_ns,0.027304
ild_tile,synth_cells,8371
ild_tile,timed_endpoints,4082
ild_tile,wire_length_um,46170.6
ild_top,bench_cycles,3077
ild_top,bench_latency_cycles,7
ild_top,bench_max_latency_cycles,12
ild_top,bench_workload_excess_cycles,0
ild_top,cell_area_um2,3880.15
ild_top,core_area_um2,27194.7
ild_top,die_area_um2,27737.6
ild_top,excepted_endpoints,336
ild_top,exceptions,15
ild_top,hold_slack_ns,0.014693
ild_top,max_delays_ns,1.111
ild_top,period_ns,1.111
ild_top,power_mw,53.3405
ild_top,setup_slack_ns,0.026046
ild_top,synth_cells,21678
ild_top,timed_endpoints,23556
ild_top,wire_length_um,321128
ild_top-rev2,bench_cycles,3044
ild_top-rev2,bench_latency_cycles,7
ild_top-rev2,bench_max_latency_cycles,12
ild_top-rev2,bench_workload_excess_cycles,0
ild_top-rev2,cell_area_um2,3805.58
ild_top-rev2,core_area_um2,27194.7
ild_top-rev2,die_area_um2,27737.6
ild_top-rev2,excepted_endpoints,336
ild_top-rev2,exceptions,15
ild_top-rev2,hold_slack_ns,0.011132
ild_top-rev2,max_delays_ns,1.111
ild_top-rev2,period_ns,1.111
ild_top-rev2,power_mw,53.1579
ild_top-rev2,setup_slack_ns,0.044294
ild_top-rev2,synth_cells,21596
ild_top-rev2,timed_endpoints,23556
ild_top-rev2,wire_length_um,324525

name,figure,value
resolve,bench_desc_per_cycle,1
resolve,bench_latency_cycles,16
resolve,cell_area_um2,3110.09
resolve,core_area_um2,15698.4
resolve,die_area_um2,16385.7
resolve,excepted_endpoints,0
resolve,exceptions,6
resolve,hold_slack_ns,0.002066
resolve,period_ns,0.933
resolve,power_mw,82.6365
resolve,setup_slack_ns,0.003162
resolve,synth_cells,18876
resolve,timed_endpoints,23007
resolve,wire_length_um,195244

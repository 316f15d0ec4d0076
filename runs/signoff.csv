name,figure,value
evpn_top,bench_desc_per_cycle,1
evpn_top,bench_latency_cycles,15
evpn_top,cell_area_um2,7786.55
evpn_top,core_area_um2,148405
evpn_top,die_area_um2,150112
evpn_top,excepted_endpoints,36
evpn_top,exceptions,13
evpn_top,hold_slack_ns,0.006227
evpn_top,max_delays_ns,12.799
evpn_top,multicycles,19
evpn_top,period_ns,0.933
evpn_top,power_mw,381.703
evpn_top,setup_slack_ns,0.000905
evpn_top,synth_cells,34854
evpn_top,timed_endpoints,62868
evpn_top,wire_length_um,709875
mac_bank,bench_desc_per_cycle,1
mac_bank,bench_latency_cycles,15
mac_bank,cell_area_um2,8043.82
mac_bank,core_area_um2,28719.7
mac_bank,die_area_um2,29516.3
mac_bank,excepted_endpoints,0
mac_bank,exceptions,6
mac_bank,hold_slack_ns,0.00465
mac_bank,period_ns,0.933
mac_bank,power_mw,72.0419
mac_bank,setup_slack_ns,0.005825
mac_bank,synth_cells,49687
mac_bank,timed_endpoints,57168
mac_bank,wire_length_um,631458
resolve,bench_desc_per_cycle,1
resolve,bench_latency_cycles,15
resolve,cell_area_um2,3102.07
resolve,core_area_um2,15698.4
resolve,die_area_um2,16385.7
resolve,excepted_endpoints,0
resolve,exceptions,6
resolve,hold_slack_ns,0.007141
resolve,period_ns,0.933
resolve,power_mw,82.833
resolve,setup_slack_ns,0.018257
resolve,synth_cells,18882
resolve,timed_endpoints,23007
resolve,wire_length_um,192972

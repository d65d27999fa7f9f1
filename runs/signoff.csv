name,figure,value
broach_slice,bench_cycles,3784
broach_slice,bench_mixed_warp_ipc,1.93
broach_slice,bench_virus_cycles,8995
broach_slice,cell_area_um2,16655.2
broach_slice,core_area_um2,67616.1
broach_slice,die_area_um2,69891.1
broach_slice,excepted_endpoints,0
broach_slice,exceptions,4
broach_slice,hold_slack_ns,-0.200192
broach_slice,period_ns,1.111
broach_slice,power_mw,48.581
broach_slice,setup_slack_ns,-0.293236
broach_slice,synth_cells,81113
broach_slice,timed_endpoints,85636
broach_slice,wire_length_um,1.61304e+06

name,figure,value
broach_slice,bench_cycles,3784
broach_slice,bench_mixed_warp_ipc,1.93
broach_slice,bench_virus_cycles,8995
broach_slice,cell_area_um2,16669
broach_slice,core_area_um2,67629
broach_slice,die_area_um2,69904.1
broach_slice,excepted_endpoints,0
broach_slice,exceptions,4
broach_slice,hold_slack_ns,-0.256732
broach_slice,period_ns,1.111
broach_slice,power_mw,48.2499
broach_slice,setup_slack_ns,-0.219719
broach_slice,synth_cells,82079
broach_slice,timed_endpoints,85634
broach_slice,wire_length_um,1.50547e+06

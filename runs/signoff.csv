name,figure,value
gerenuk_cpe,bench_ctu_cycles,14912
gerenuk_cpe,cell_area_um2,21837.6
gerenuk_cpe,core_area_um2,43110.1
gerenuk_cpe,die_area_um2,44939.1
gerenuk_cpe,excepted_endpoints,2224
gerenuk_cpe,exceptions,14
gerenuk_cpe,hold_slack_ns,0.002779
gerenuk_cpe,max_delays_ns,1
gerenuk_cpe,period_ns,1
gerenuk_cpe,power_mw,61.5687
gerenuk_cpe,setup_slack_ns,0.00765
gerenuk_cpe,synth_cells,122379
gerenuk_cpe,timed_endpoints,105778
gerenuk_cpe,wire_length_um,969117

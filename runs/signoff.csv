name,figure,value
gerenuk_cpe,bench_ctu_cycles,14912
gerenuk_cpe,cell_area_um2,21784.9
gerenuk_cpe,core_area_um2,43110.1
gerenuk_cpe,die_area_um2,44939.1
gerenuk_cpe,excepted_endpoints,2230
gerenuk_cpe,exceptions,14
gerenuk_cpe,hold_slack_ns,0.003002
gerenuk_cpe,max_delays_ns,1
gerenuk_cpe,period_ns,1
gerenuk_cpe,power_mw,61.0761
gerenuk_cpe,setup_slack_ns,0.005607
gerenuk_cpe,synth_cells,122116
gerenuk_cpe,timed_endpoints,105816
gerenuk_cpe,wire_length_um,966024

name,figure,value
gerenuk_cpe,bench_ctu_cycles,14912
gerenuk_cpe,cell_area_um2,21006.5
gerenuk_cpe,core_area_um2,42718.2
gerenuk_cpe,die_area_um2,44537.8
gerenuk_cpe,excepted_endpoints,2238
gerenuk_cpe,exceptions,14
gerenuk_cpe,hold_slack_ns,-0.009117
gerenuk_cpe,max_delays_ns,1
gerenuk_cpe,period_ns,1
gerenuk_cpe,power_mw,60.6177
gerenuk_cpe,setup_slack_ns,-0.005579
gerenuk_cpe,synth_cells,121780
gerenuk_cpe,timed_endpoints,104050
gerenuk_cpe,wire_length_um,887100

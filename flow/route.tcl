# ==============================================================================
#  route.tcl : detailed route on M2-M7 along the global route
# ==============================================================================
# Antenna repair is the next stage (antenna.tcl), so that the routed database
# is saved before it.
source [file dirname [info script]]/load.tcl

# Detailed routing runs on 14 threads whatever THREADS is, so that its result
# repeats at one fixed count while the rest of the flow keeps THREADS. Its
# memory does not follow the count (run tree-probe: 31.6 GB at 30% of the
# first pass on 8 threads, 33.0 GB on 12); with the C library's malloc it
# is not given back as the workers free it, and flow/flow.mk runs this
# stage with jemalloc preloaded (record mem-probe).
set_thread_count 14

read_db $build/5_1_sram_clock.odb
if {![grt::have_routes]} {
    error "route: 5_1_sram_clock.odb holds no global route"
}

# Passes 0 to 7. In run route-2 (same global route, 12 threads) the count fell
# to 8 by pass 5 and stayed there in pass 6, and the passes after 6 spend
# minutes each on single tiles; pass 7 is the router's first stubborn-tiles
# pass. What is left is reported and goes to the sign-off run.
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 8 -verbose 1
check_antennas -report_file $build/reports/5_route_antenna.rpt
global_connect

write_db $build/5_route.odb

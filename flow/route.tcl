# ==============================================================================
#  route.tcl : detailed route on M2-M7 along the global route, antennas
# ==============================================================================
source [file dirname [info script]]/load.tcl

# Detailed routing runs on 12 threads whatever THREADS is, so that its result
# repeats at one fixed count while the rest of the flow keeps THREADS.
set_thread_count 12

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
    error "route: 5_1_grt.odb holds no global route"
}

set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
set route_args [list -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antenna violations left by the router are repaired and routed again.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    puts "route: antenna repair, round $round"
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_route_antenna.rpt
global_connect

write_db $build/5_route.odb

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

route_with_antennas $build/reports/5_route route

write_db $build/5_route.odb

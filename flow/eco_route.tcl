# ==============================================================================
#  eco_route.tcl : detailed routing of the ECO's nets
# ==============================================================================
# Reads 5_3_eco_placed.odb (flow/eco.tcl), where the nets of every new,
# resized or moved cell have lost their wires and have a new global route,
# routes them with the antenna repair of the route stage and writes
# 5_3_eco.odb. The other nets keep their wires. A session of its own, so that
# the router's memory (47.8 GB at its peak in run close-1's full routing) does
# not come on top of the ECO's three timing corners.
source [file dirname [info script]]/load.tcl

# Detailed routing repeats at one fixed count, as in route.tcl.
set_thread_count 14

read_db $build/5_3_eco_placed.odb
if {![grt::have_routes]} {
    error "eco_route: 5_3_eco_placed.odb holds no global route"
}
route_with_antennas $build/reports/5_3_eco eco
write_db $build/5_3_eco.odb

# ==============================================================================
#  route_memory.tcl : probe of the detailed router's memory
# ==============================================================================
# Reads PROBE_DB, global routes it as grt.tcl does (without its repairs) when
# it holds no route (with PROBE_SAVE set, writes that database and stops),
# and starts the detailed router's first pass on PROBE_THREADS threads
# (default 12, the count of run tree-probe's memory table).
# scripts/route_memory_probe.sh runs it with and without another allocator
# and stops it at a given share of the pass. A probe only: nothing of it
# reaches the flow's databases.
source [file dirname [info script]]/../load.tcl
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 12}]

read_db $::env(PROBE_DB)
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
if {![grt::have_routes]} {
    source [file dirname [info script]]/../route_layers.tcl
    set_route_adjustments
    global_route -congestion_iterations 50 -allow_congestion
    if {[info exists ::env(PROBE_SAVE)]} {
        write_db $::env(PROBE_SAVE)
        exit 0
    }
}
detailed_route -droute_end_iter 1 -verbose 1

# ==============================================================================
#  antenna.tcl : antenna repair on the routed database
# ==============================================================================
# Reads 5_route.odb. While the antenna checker finds violations, at most two
# rounds: diodes by repair_antennas, then the detailed router reconnects what
# changed. Writes 5_2_antenna.odb.
source [file dirname [info script]]/load.tcl

# Detailed routing repeats at one fixed count, as in route.tcl.
set_thread_count 12

read_db $build/5_route.odb
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max

set route_args [list -output_drc $build/reports/5_2_antenna_drc.rpt -droute_end_iter 4 -verbose 1]
# The kit has no antenna diode cell (GRT-0246), so a round may add nothing;
# the router runs again only when the repair added cells.
set block [ord::get_db_block]
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    set before [llength [$block getInsts]]
    repair_antennas
    set added [expr {[llength [$block getInsts]] - $before}]
    puts "antenna: repair round $round added $added cells"
    if {$added == 0} {
        break
    }
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_2_antenna.rpt
global_connect

write_db $build/5_2_antenna.odb

# ==============================================================================
#  route.tcl : global and detailed routing on M1-M7
# ==============================================================================
source [file dirname [info script]]/load.tcl

read_db $build/4_cts.odb
load_libs
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics_model
restrict_cells
protect_cells

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
set_global_routing_layer_adjustment M2-$signal_layer_max 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $signal_layer_max -droute_end_iter 64 -verbose 1

# Repair and scan cells join the supply nets
global_connect

write_db $build/5_route.odb

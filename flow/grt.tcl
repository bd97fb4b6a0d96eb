# ==============================================================================
#  grt.tcl : global route on M2-M7, repair against its parasitics, antennas
# ==============================================================================
source [file dirname [info script]]/load.tcl

read_db $build/4_cts.odb
load_libs
set_parasitics_model
restrict_cells
protect_cells

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
source [file dirname [info script]]/route_layers.tcl
set_route_adjustments
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt \
    -allow_congestion

# ------------------------------------------------------------------------------
#  Repair against the routed estimate
# ------------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival with these parasitics.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $grt_slew_margin -max_utilization $repair_max_utilization
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization \
    -max_iterations $repair_max_iterations
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
# The reset synchronizers are released for the hold repair, as in the tree
# stage: kept, the repair stopped with RSZ-3009 (insert_buffer failed, no
# loads) on the hold buffer whose only load is the D pin of
# u_ring_reset_sync.u_stage1 (run close-2, hold13748), instead of passing
# over that path.
set synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
unset_dont_touch $synchronizers
repair_hold $grt_hold_margin $repair_max_utilization
# Shift mode holds scan_en at 1 and has the tester's scan port budgets, which
# the flow SDC does not carry: in run clean-2 the worst sign-off hold path
# ran from scan_in[15] into the ring chain. Its hold is repaired in the mode
# itself, then the flow SDC is read again.
read_sdc constraints/shift.sdc
estimate_parasitics -global_routing
puts "grt: shift mode before its hold repair"
report_worst_slack -min -digits 1
repair_hold $grt_hold_margin $repair_max_utilization
set_dont_touch $synchronizers
read_sdc constraints/flow.sdc
estimate_parasitics -global_routing
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_after_repair.rpt \
    -allow_congestion

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
repair_antennas -iterations 3
global_connect

estimate_parasitics -global_routing
puts "grt: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_cell_classes $build/reports/5_1_grt_cells.txt

write_db $build/5_1_grt.odb


# ==============================================================================
#  eco.tcl : hold repair on the routed database, as a placement-and-metal ECO
# ==============================================================================
# Reads the routed database ($ROUTE_OUT.odb), times it with extracted
# parasitics against each sign-off mode's SDC in turn, repairs slew and
# inserts hold delay where setup allows, places only the new cells, reroutes
# only the nets whose pins changed and writes 5_3_eco.odb. The flow SDC
# (scan_en free) missed 88 func hold end points at global route in run grt-3
# that the func SDC shows, so the ECO repairs in the modes themselves.
source [file dirname [info script]]/load.tcl

# Detailed routing repeats at one fixed count, as in route.tcl.
set_thread_count 14

read_db $build/$::env(ROUTE_OUT).odb
load_libs
set_parasitics_model
restrict_cells
protect_cells

set ::clock_tree_built 1
extract_routed
read_sdc constraints/func.sdc
extract_routed
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ------------------------------------------------------------------------------
#  Cells before the ECO: locked, so that only new cells move
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set masters_before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
source [file dirname [info script]]/route_layers.tcl
set_route_adjustments
global_route -start_incremental
# Slew was repaired at global route only, and routing left pins over 320 ps
# (run signoff-1): the margin keeps the repaired ones clear of the limit.
repair_design -slew_margin 10 -max_utilization $repair_max_utilization
repair_hold $hold_margin $repair_max_utilization

# Shift mode holds scan_en at 1 and has its own scan port budgets. Its
# output loads are those of func, so the parasitics are not read again.
read_sdc constraints/shift.sdc
puts "eco: shift mode"
report_worst_slack -min -digits 1
repair_hold $hold_margin $repair_max_utilization
read_sdc constraints/func.sdc
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
#  Nets whose pins changed lose their wires and are routed again
# ------------------------------------------------------------------------------
set touched [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]} {
        if {[dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $added cells added, $resized resized, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/5_3_eco_congestion.rpt

route_with_antennas $build/reports/5_3_eco eco

extract_routed
puts "eco: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_cell_classes $build/reports/5_3_eco_cells.txt

write_db $build/5_3_eco.odb

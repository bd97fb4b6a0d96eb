# ==============================================================================
#  eco.tcl : timing repair on the routed database, as a placement-and-metal ECO
# ==============================================================================
# Reads the routed database ($ROUTE_OUT.odb), times it with extracted
# parasitics at SS, TT and FF against each sign-off mode's SDC in turn,
# repairs slew and setup, inserts hold delay where setup allows, legalizes
# the new and resized cells, reroutes the nets of every cell whose master,
# place or connections changed and writes 5_3_eco.odb. The flow SDC (scan_en
# free) missed 88 func hold end points at global route in run grt-3 that the
# func SDC shows, so the ECO repairs in the modes themselves.
source [file dirname [info script]]/load.tcl

# Detailed routing repeats at one fixed count, as in route.tcl.
set_thread_count 14

# Margins of the ECO alone, in ps. The routed nets that the ECO reroutes move
# a few ps (run signoff-3 against the flow's own report): the margins keep
# the repaired paths clear of that.
set eco_setup_margin 3
set eco_hold_margin  5

# Sign-off judges SS, TT and FF. Run signoff-3 found hold -0.7 ps at TT on 3
# end points that the SS and FF repair did not see, so all three are loaded.
set eco_corners {ss tt ff}

proc report_eco_slack {} {
    global eco_corners
    foreach corner $eco_corners {
        puts "eco: corner $corner"
        report_checks -path_delay max -corner $corner -format slack_only -digits 1
        report_checks -path_delay min -corner $corner -format slack_only -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
}

read_db $build/$::env(ROUTE_OUT).odb
load_libs $eco_corners
set_parasitics_model
restrict_cells
protect_cells

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ------------------------------------------------------------------------------
#  Cells before the ECO
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
# Each cell's master, place, orientation and the net on each of its pins,
# before the ECO: a cell that differs in any of them afterwards has its nets
# routed again. Run clean-2 let detailed placement move any cell: 5,370 cells
# changed, their 15,481 nets lost their wires and the router's first pass
# reached 2,175,818 violations over the wires left in place. Detailed
# placement now moves only the new and resized cells (below).
proc cell_connections {inst} {
    set pins [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_connections $inst]
}

# The SRAM clock leaf drivers are upsized in the tree stage (flow/cts.tcl)
# since commit 62b4f88, so the ECO no longer changes the clock tree.
extract_routed $eco_corners
puts "eco: before repair, func"
report_eco_slack

# The global router records from here on each net whose pins change, so that
# the repaired nets get new guides.
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
source [file dirname [info script]]/route_layers.tcl
set_route_adjustments
global_route -start_incremental

# Slew was repaired at global route only, and routing left pins over 320 ps
# (run signoff-1): the margin keeps the repaired ones clear of the limit.
repair_design -slew_margin 10 -max_utilization $repair_max_utilization
# SLVT is freed for setup repair alone, as in the placement and route stages.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_hold $eco_hold_margin $repair_max_utilization

# Shift mode holds scan_en at 1 and has its own scan port budgets. Its
# output loads are those of func, so the parasitics are not read again.
read_sdc constraints/shift.sdc
puts "eco: shift mode"
report_eco_slack
repair_hold $eco_hold_margin $repair_max_utilization
read_sdc constraints/func.sdc

# Every cell whose master and place are those of before is locked while the
# new and resized cells are legalized around it, and gets its status back
# after, so that the wires of unchanged cells stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set was [dict get $before $name]
    if {[lindex $was 0] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for detailed placement"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
#  Nets whose pins changed lose their wires and are routed again
# ------------------------------------------------------------------------------
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_connections $inst]
    if {![dict exists $before $name]} {
        incr added
        set was {}
    } else {
        set was [dict get $before $name]
        if {$was eq $now} continue
        incr changed
    }
    foreach {pin net} [concat [lrange $was 3 end] [lrange $now 3 end]] {
        if {$net eq ""} continue
        set handle [$block findNet $net]
        if {$handle eq "NULL" || [$handle isSpecial]} continue
        dict set touched $net $handle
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
puts "eco: $added cells added, $changed changed, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/5_3_eco_congestion.rpt

route_with_antennas $build/reports/5_3_eco eco

extract_routed $eco_corners
puts "eco: after repair, func"
report_eco_slack
read_sdc constraints/shift.sdc
puts "eco: after repair, shift"
report_eco_slack
read_sdc constraints/func.sdc
report_cell_classes $build/reports/5_3_eco_cells.txt

write_db $build/5_3_eco.odb

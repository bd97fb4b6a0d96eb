# ==============================================================================
#  eco.tcl : timing repair on the routed database, as a placement-and-metal ECO
# ==============================================================================
# Reads the routed database ($ROUTE_OUT.odb), times it with extracted
# parasitics at SS, TT and FF against each sign-off mode's SDC in turn,
# upsizes clock leaf drivers whose sinks' slew nears the limit at TT,
# repairs slew and setup, inserts hold delay where setup allows, legalizes
# the new and resized cells around the locked unchanged ones, takes the wires
# off every net of a cell whose master, place or connections changed, and
# writes 5_3_eco_placed.odb with the new global route of those nets. The
# detailed routing of the ECO runs in a session of its own (eco_route.tcl),
# so that the router's memory does not come on top of three timing corners.
# The flow SDC (scan_en free) missed 88 func hold end points at global route
# in run grt-3 that the func SDC shows, so the ECO repairs in the modes
# themselves.
source [file dirname [info script]]/load.tcl

# Margins of the ECO alone, in ps. The routed nets that the ECO reroutes move
# a few ps (run signoff-3 against the flow's own report): the margins keep
# the repaired paths clear of that.
# Run close-1 read hold -8.2 ps at FF in the flow's report on its final
# database where sign-off read -5.7 ps, so 3 ps of margin keeps the repaired
# paths above zero in sign-off with fewer buffers than 5 ps (run clean-2:
# 2,661 buffers at 5 ps).
set eco_setup_margin 3
set eco_hold_margin  3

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

extract_routed $eco_corners
puts "eco: before repair, func"
report_eco_slack

# ------------------------------------------------------------------------------
#  Clock slew at TT
# ------------------------------------------------------------------------------
# Sign-off limits the slew at each clock pin to 60 ps at TT. Run close-1 read
# 61.0 ps on one flop's clock pin, on a leaf that the tree builder sized for
# its estimate of the wire; no later repair touches clock nets (repair_design
# skips them). Each buffer that drives a register clock pin whose slew at TT,
# with the routed parasitics, reaches eco_clock_slew is upsized by two steps
# of the ladder below (at most the trunk's BUFx16f), before the hold repair,
# so that the hold repair times the new arrivals. The 5 ps below the limit
# allow for sign-off's own extraction. A clock gate over the mark is listed,
# not changed.
set eco_clock_slew 55.0
set clock_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

proc clock_pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "eco: cannot read the slew of [get_full_name $pin]: $text"
    }
    return [expr {max($rise, $fall)}]
}

proc repair_clock_slew {corner mark ladder} {
    set worst [dict create]
    set count 0
    set top 0.0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_clock] {
        incr count
        set slew [clock_pin_slew $pin $corner]
        set top [expr {max($top, $slew)}]
        if {$slew < $mark} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $worst $cell] || [dict get $worst $cell] < $slew} {
            dict set worst $cell $slew
        }
    }
    puts [format "eco: %d register clock pins, worst slew %.1f ps at %s, %d drivers at %.1f ps or more" \
        $count $top $corner [dict size $worst] $mark]
    set upsized 0
    dict for {cell slew} $worst {
        set from [get_property [get_cells $cell] ref_name]
        set step [lsearch -exact $ladder [string map {_ASAP7_75t_L ""} $from]]
        if {$step < 0} {
            puts [format "eco: clock driver %s (%s), %.1f ps, not a buffer of the ladder: left" $cell $from $slew]
            continue
        }
        set to [lindex $ladder [expr {min($step + 2, [llength $ladder] - 1)}]]_ASAP7_75t_L
        if {$to eq $from} {
            puts [format "eco: clock driver %s (%s), %.1f ps, already the largest: left" $cell $from $slew]
            continue
        }
        replace_cell $cell $to
        incr upsized
        puts [format "eco: clock driver %s %s -> %s (%.1f ps)" $cell $from $to $slew]
    }
    puts "eco: $upsized clock drivers upsized"
}
repair_clock_slew tt $eco_clock_slew $clock_ladder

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
report_cell_classes $build/reports/5_3_eco_cells.txt

write_db $build/5_3_eco_placed.odb

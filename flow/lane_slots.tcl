# ==============================================================================
#  lane_slots.tcl : fixed (FIRM) bit-slice slots for the lane registers
# ==============================================================================
# Lane i owns column i of the band between the SRAM columns, counted from the
# west. Its registers fill slots row by row from the top down, every
# lane_row_step rows, west to east within a row. The order is: capture
# registers fed from lane i's src_c_rdata/src_y_rdata bits, then u_pred_lane,
# then u_satd_lane, then any other, each group by natural order of the name
# below g_lane[i]. (scripts/check_floorplan.py recomputes the same slots.)
#
# The top lane_top_free_rows rows stay free, because a top row full of slots
# leaves its outer well more than 30 um from a tap.

proc is_sequential {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Instance name without escapes and without Yosys's cell-type suffix
proc plain_name {name} {
    regsub -all {\\} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}

# Digit runs compare as numbers, the rest as strings.
proc natural_key {name} {
    return [regexp -all -inline {[0-9]+|[^0-9]+} $name]
}
proc natural_compare {a b} {
    foreach x [natural_key $a] y [natural_key $b] {
        if {$x eq $y} continue
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {[string is digit $x] && [string is digit $y]} {
            if {$x == $y} continue
            return [expr {$x < $y ? -1 : 1}]
        }
        return [string compare $x $y]
    }
    return 0
}

# True if the net at iterm is one of the lane's source pins, directly or
# through at most depth combinational cells.
proc reaches_lane_pins {iterm lane depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[regexp {^src_[cy]_rdata\[(\d+)\]$} [$bterm getName] -> bit] && $bit / 10 == $lane} {
            return 1
        }
    }
    if {$depth == 0} { return 0 }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[is_sequential [$inst getMaster]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [reaches_lane_pins $input $lane [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
#  Lane registers
# ------------------------------------------------------------------------------
set lane_registers [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} { dict set lane_registers $lane {} }

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    set name [plain_name [$inst getName]]
    if {![regexp {g_lane\[(\d+)\]\.(.*)$} $name -> lane rest]} continue
    if {$lane >= $lane_count} { error "lane_slots: [$inst getName] is in lane $lane of $lane_count" }

    if {[reaches_lane_pins [$inst findITerm D] $lane $lane_capture_depth]} {
        set group 0
    } elseif {[string match *u_pred_lane* $rest]} {
        set group 1
    } elseif {[string match *u_satd_lane* $rest]} {
        set group 2
    } else {
        set group 3
    }
    dict lappend lane_registers $lane [list $group $rest $inst]
}

proc slot_compare {a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order != 0} { return $order }
    return [natural_compare [lindex $a 1] [lindex $b 1]]
}

# ------------------------------------------------------------------------------
#  Slot geometry
# ------------------------------------------------------------------------------
set lane_lx    [expr {$west_column_ux + $macro_halo}]
set lane_ux    [expr {$east_column_lx - $macro_halo}]
set lane_width [expr {($lane_ux - $lane_lx) / $lane_count}]
set slots_per_row [expr {int(floor(($lane_width - 2 * $lane_edge_gap) / $lane_slot_pitch + 1e-9))}]
set top_row [expr {int(round(($core_uy - $core_ly) / $row_height)) - 1 - $lane_top_free_rows}]

proc row_orient {y} {
    foreach row [$::block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
    }
    error "lane_slots: no row at y [to_um $y]"
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set placed 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set registers [lsort -command slot_compare [dict get $lane_registers $lane]]
    set count [llength $registers]
    set groups [dict create 0 0 1 0 2 0 3 0]
    foreach entry $registers { dict incr groups [lindex $entry 0] }
    puts [format "lane_slots: lane %2d  %4d registers (capture %d, pred %d, satd %d, other %d)" \
        $lane $count [dict get $groups 0] [dict get $groups 1] [dict get $groups 2] [dict get $groups 3]]
    if {$count == 0} { error "lane_slots: lane $lane has no registers; check the g_lane naming in the netlist" }

    set column_lx [expr {$lane_lx + $lane * $lane_width}]
    set first_x [expr {$core_lx + [snap_up [expr {$column_lx + $lane_edge_gap - $core_lx}] $site_width]}]

    set rank 0
    foreach entry $registers {
        set inst [lindex $entry 2]
        set row [expr {$top_row - ($rank / $slots_per_row) * $lane_row_step}]
        if {$row < 0} { error "lane_slots: lane $lane runs out of rows at rank $rank" }
        set x [to_dbu [expr {$first_x + ($rank % $slots_per_row) * $lane_slot_pitch}]]
        set y [to_dbu [expr {$core_ly + $row * $row_height}]]
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr rank
        incr placed
    }
}
puts "lane_slots: $placed registers fixed in $lane_count lanes, $slots_per_row slots a row"

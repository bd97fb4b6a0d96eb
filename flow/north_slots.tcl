# ==============================================================================
#  north_slots.tcl : north output registers beside their pins
# ==============================================================================
# The fetch request pins lie above the upper SRAMs, where there are no rows.
# Each register that drives one of them, directly or through the inverter on
# its QN and a buffer of synthesis, is fixed in the top rows of the strip between that SRAM and the lane
# band, so that it reaches the port buffer without a wire buffer (DR-11).

proc port_register {port} {
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "north_slots: $port has no driver" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $driver }
        if {![regexp {^(INV|BUF)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    error "north_slots: $port is not driven by a register through buffers and inverters"
}

# ------------------------------------------------------------------------------
#  Strips
# ------------------------------------------------------------------------------
set north_top_row [expr {int(round(($core_uy - $core_ly) / $row_height)) - 1 - $lane_top_free_rows}]
set north_strips [list \
    west [list [expr {$core_lx + $above_width + $macro_halo}] $lane_lx \
              [concat src_c_re [bus_bits src_c_addr 9 0]]] \
    east [list $lane_ux [expr {$core_ux - $above_width - $macro_halo}] \
              [concat src_y_re [bus_bits src_y_addr 8 0]]]]

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set north_placed 0
foreach {side strip} $north_strips {
    lassign $strip strip_lx strip_ux ports
    set first_x [expr {$core_lx + [snap_up [expr {$strip_lx + $lane_edge_gap - $core_lx}] $site_width]}]
    set per_row [expr {int(floor(($strip_ux - $first_x - $lane_edge_gap) / $lane_slot_pitch + 1e-9))}]
    if {$per_row < 1} { error "north_slots: the $side strip is too narrow for a register" }

    # Slots nearest the SRAM first, and pins nearest the strip first
    set slots {}
    for {set rank 0} {$rank < [llength $ports]} {incr rank} {
        set row [expr {$north_top_row - ($rank / $per_row) * $lane_row_step}]
        set column [expr {$rank % $per_row}]
        if {$side eq "east"} { set column [expr {$per_row - 1 - $column}] }
        lappend slots [list [expr {$first_x + $column * $lane_slot_pitch}] [expr {$core_ly + $row * $row_height}]]
    }
    set order {}
    foreach port $ports {
        set box [[$block findBTerm $port] getBBox]
        lappend order [list [to_um [$box xMin]] $port]
    }
    set order [lsort -real -index 0 [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $order]

    foreach entry $order slot $slots {
        set port [lindex $entry 1]
        set inst [port_register $port]
        lassign $slot x y
        $inst setOrient [row_orient [to_dbu $y]]
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus FIRM
        puts [format "north_slots: %-14s %-40s at %7.2f %7.2f" $port [$inst getName] $x $y]
        incr north_placed
    }
}
puts "north_slots: $north_placed output registers fixed beside their pins"

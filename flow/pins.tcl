# ==============================================================================
#  pins.tcl : pin order and sides by interface
# ==============================================================================
# North and south pins are on M5, west and east pins on M4, each centred on a
# track of its layer.
set track_pitch  0.048
set track_offset 0.012
set pin_depth    0.384

proc on_track {value} {
    return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

proc bus_bits {name msb lsb} {
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Spread the pins evenly over [low, high] along one edge, in list order.
proc spread_pins {pins side low high} {
    set count [llength $pins]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach pin $pins {
        set along [on_track [expr {$low + ($index + 0.5) * $step}]]
        switch $side {
            north { place_pin -pin_name $pin -layer M5 -location [list $along $::die_uy] -pin_size [list 0.024 $::pin_depth] -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer M5 -location [list $along 0] -pin_size [list 0.024 $::pin_depth] -force_to_die_boundary }
            west  { place_pin -pin_name $pin -layer M4 -location [list 0 $along] -pin_size [list $::pin_depth 0.024] -force_to_die_boundary }
            east  { place_pin -pin_name $pin -layer M4 -location [list $::die_ux $along] -pin_size [list $::pin_depth 0.024] -force_to_die_boundary }
        }
        incr index
    }
}

# ------------------------------------------------------------------------------
#  Lane band
# ------------------------------------------------------------------------------
set lane_lx [expr {$west_column_ux + $macro_halo}]
set lane_ux [expr {$east_column_lx - $macro_halo}]
set lane_width [expr {($lane_ux - $lane_lx) / $lane_count}]

# ------------------------------------------------------------------------------
#  North: source samples, lane by lane
# ------------------------------------------------------------------------------
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set pins {}
    for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
        lappend pins "src_c_rdata\[$bit\]" "src_y_rdata\[$bit\]"
    }
    set column_lx [expr {$lane_lx + $lane * $lane_width}]
    spread_pins $pins north [expr {$column_lx + 0.1 * $lane_width}] [expr {$column_lx + 0.9 * $lane_width}]
}

# Fetch requests leave above the SRAM columns: chroma west, luma east.
spread_pins [concat src_c_re [bus_bits src_c_addr 9 0]] north [expr {$core_lx + 1.0}] [expr {$core_lx + $above_width - 1.0}]
spread_pins [concat src_y_re [bus_bits src_y_addr 8 0]] north [expr {$core_ux - $above_width + 1.0}] [expr {$core_ux - 1.0}]

# ------------------------------------------------------------------------------
#  West: luma map stream, beside the luma map SRAMs
# ------------------------------------------------------------------------------
spread_pins [concat lmap_valid lmap_ready [bus_bits lmap_data 31 0]] west \
    [expr {$core_ly + 1.0}] [expr {$core_ly + $lmap_height - 1.0}]

# ------------------------------------------------------------------------------
#  East: decision stream, beside the leaf SRAMs
# ------------------------------------------------------------------------------
spread_pins [concat dec_valid dec_ready dec_last [bus_bits dec_data 33 0]] east \
    [expr {$core_ly + 1.0}] [expr {$core_ly + $leaf_height - 1.0}]

# ------------------------------------------------------------------------------
#  South: scan pairs spread, clocks, resets and ring in the middle
# ------------------------------------------------------------------------------
set south {}
for {set chain 0} {$chain < $scan_chains / 2} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south scan_en clk rst_n ring_clk ring_rst_n
set south [concat $south [bus_bits ring_in 7 0] [bus_bits ring_out 7 0]]
for {set chain [expr {$scan_chains / 2}]} {$chain < $scan_chains} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $south south $lane_lx $lane_ux

# ------------------------------------------------------------------------------
#  Unplaced ports
# ------------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

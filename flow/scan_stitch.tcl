# ==============================================================================
#  scan_stitch.tcl : scan chains by clock domain and location
# ==============================================================================
# ring_clk flops form chain scan_ring_chain. clk flops are cut into the other
# chains by x, and each chain runs up the west half of its strip and back down
# the east half, so it starts and ends near the south pins. SDFH has only QN,
# so every stage inverts the shifted data.
set block [ord::get_db_block]

# Returns the clock port behind a clock pin and the number of inverters on
# the way, so that falling-edge flops can be told apart.
proc clock_trace {iterm} {
    set inversions 0
    for {set step 0} {$step < 32} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" 0] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return [list "" 0] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { set iterm $candidate }
            }
        } else {
            return [list "" 0]
        }
    }
    return [list "" 0]
}

proc clock_source {iterm} {
    return [lindex [clock_trace $iterm] 0]
}

proc falling_edge {inst} {
    return [expr {[lindex [clock_trace [$inst findITerm CLK]] 1] % 2}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The cell behind any buffers and inverters that drive the net
proc source_inst {net} {
    for {set step 0} {$step < 16} {incr step} {
        set inst [driver_inst $net]
        if {$inst eq "" || ![is_repeater $inst]} { return $inst }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# The input pins that the net reaches through buffers and inverters
proc sink_pins {net} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_repeater [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { lappend pins {*}[sink_pins [$output getNet]] }
            }
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
#  Scan flops by domain
# ------------------------------------------------------------------------------
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk ring_clk}} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
    dict set domain $inst $clock
    lappend flops $inst
}

# ------------------------------------------------------------------------------
#  Synchronizers
# ------------------------------------------------------------------------------
# A first stage (D from a flop of the other clock) is followed in its chain by
# the flop it feeds, so that its QN reaches nothing else and no chain ends on it.
set follower [dict create]
set followers [dict create]
foreach inst $flops {
    set source [source_inst [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $domain $source]} continue
    if {[dict get $domain $source] eq [dict get $domain $inst]} continue
    set sinks [sink_pins [[$inst findITerm QN] getNet]]
    set next ""
    if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
        set next [[lindex $sinks 0] getInst]
    }
    if {$next eq "" || ![dict exists $domain $next]} {
        puts "scan_stitch: WARNING [$inst getName] takes [dict get $domain $source] data but feeds no single scan flop"
        continue
    }
    dict set follower $inst $next
    dict set followers $next 1
}
puts "scan_stitch: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# Units are a flop, or a first stage with its second, at the first's place.
set units [dict create clk {} ring_clk {}]
foreach inst $flops {
    if {[dict exists $followers $inst]} continue
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lassign [location $inst] x y
    dict lappend units [dict get $domain $inst] [list $x $y $members]
}

# ------------------------------------------------------------------------------
#  Chain order
# ------------------------------------------------------------------------------
proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

proc serpentine {units} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set up   [lsort -integer -increasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $units $half end]]
    set order {}
    foreach unit [concat $up $down] { lappend order {*}[lindex $unit 2] }
    return $order
}

set clk_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_ring_chain} { lappend clk_chains $chain }
}

set chains [dict create]
set clk_units [lsort -integer -index 0 [dict get $units clk]]
set remaining [flop_count $clk_units]
set strips [llength $clk_chains]
set index 0
foreach chain $clk_chains {
    set target [expr {int(ceil(double($remaining) / $strips))}]
    set strip {}
    set count 0
    while {$count < $target && $index < [llength $clk_units]} {
        set unit [lindex $clk_units $index]
        lappend strip $unit
        incr count [llength [lindex $unit 2]]
        incr index
    }
    dict set chains $chain [serpentine $strip]
    incr remaining -$count
    incr strips -1
}
# The ring chain takes the falling-edge flops of the ring (its delay line)
# after one rising-edge flop, the one nearest scan_in, so that the tester's
# bit is captured on a rising edge a whole cycle after its launch. That flop
# passes its bit to the first falling-edge flop in the same cycle, so the chain
# shifts in one cycle fewer than it has flops. A rising-edge flop anywhere else
# ahead of a falling-edge one would do the same, so the other rising-edge
# flops come last.
set falling_units {}
set rising_units {}
foreach unit [dict get $units ring_clk] {
    if {[falling_edge [lindex $unit 2 0]]} {
        lappend falling_units $unit
    } else {
        lappend rising_units $unit
    }
}
set scan_pin [[$block findBTerm "scan_in\[$scan_ring_chain\]"] getBBox]
set first ""
set first_distance 1e18
foreach unit $rising_units {
    if {[llength [lindex $unit 2]] != 1} continue
    lassign $unit x y
    set distance [expr {abs($x - [$scan_pin xMin]) + abs($y - [$scan_pin yMin])}]
    if {$distance < $first_distance} {
        set first $unit
        set first_distance $distance
    }
}
if {$first eq ""} { error "scan_stitch: no single rising-edge ring flop to start the ring chain" }
set rising_units [lsearch -all -inline -not -exact $rising_units $first]
puts "scan_stitch: ring chain starts on [[lindex $first 2 0] getName], then [flop_count $falling_units] falling-edge flops"
dict set chains $scan_ring_chain [concat [lindex $first 2] [serpentine $falling_units] [serpentine $rising_units]]

# ------------------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan_out low: free the port from its tie cell and from any
# buffer that repair put in front of it.
proc free_port {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0} return
        set next "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} { set next [$iterm getNet] }
                }
            } elseif {![string match TIE* $master]} {
                error "scan_stitch: $name is driven by [$driver getName] ($master), not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set order_file [open $build/scan_chains.tsv w]
puts $order_file "# chain\tposition\tclock\tinstance\tedge"
puts $order_file "# position 0 is next to scan_in; every SDFH inverts (QN = !SI while scan_en is high)"
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    if {![llength $members]} { error "scan_stitch: chain $chain is empty" }
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        set edge [expr {[falling_edge $inst] ? "fall" : "rise"}]
        puts $order_file "$chain\t$position\t[dict get $domain $inst]\t[$inst getName]\t$edge"
        incr position
    }
    free_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts [format "scan_stitch: chain %2d  %-8s %5d flops" $chain [dict get $domain [lindex $members 0]] [llength $members]]
}
close $order_file

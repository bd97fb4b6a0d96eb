# ==============================================================================
#  eco.tcl : timing repair on the routed database by threshold swaps alone
# ==============================================================================
# Reads the routed database ($ROUTE_OUT.odb), times it with extracted
# parasitics at SS, TT and FF against each sign-off mode's SDC in turn and
# repairs what is left by swapping cells for their twins of another
# threshold voltage, whose layouts differ only in the implant layer: no cell
# moves, no pin changes and no wire is touched, so the routing stays as the
# router left it. It writes the list of swaps, which flow/eco_apply.tcl
# applies to the routed database read afresh (5_3_eco.odb).
#
# Why swaps: the ECO that inserted hold buffers, legalized them and rerouted
# their nets did not converge twice. In run clean-2 detailed placement could
# move every cell; in run eco-1 only the 169 new and resized cells moved (962
# nets lost their wires), and still the router's first pass read every
# net's guide again (1,538,060 guides, 702,540 vertical wires in track
# assignment) and reached 1,665,674 violations at 30% with the machine's
# memory full, so it was stopped (records clean-2 and eco-1).
#
#  - Clock slew: sign-off limits a clock pin's slew to 60 ps at TT. Each
#    buffer that drives a register clock pin at eco_clock_slew or more at TT
#    becomes its SLVT twin, whose stronger drive sharpens the edge.
#  - Setup: on each func path under eco_setup_margin, the LVT cells of the
#    data path become their SLVT twins, unless a pin of the cell then falls
#    under eco_hold_margin of hold slack.
#  - Hold: on each path under eco_hold_margin at any corner, in func and in
#    shift, one SLVT or LVT cell of the data path a round becomes its twin of
#    the next higher threshold (SLVT to LVT, LVT to RVT), which is slower at
#    every corner: a buffer, delay cell or inverter if
#    the path has one, else a gate, else the launching flip-flop (many scan
#    hops run from a QN pin straight into the next SI pin). A swap is taken
#    back when a pin of the cell falls under eco_setup_guard of setup slack
#    in func, whichever mode's hold chose it, and after the rounds when it
#    lies on a path of either mode that misses setup. A path whose every
#    candidate fails the guard takes the first one that keeps
#    eco_setup_floor instead.
source [file dirname [info script]]/load.tcl

# Sign-off read run close-1's TT clock slew as this stage does (61.0 ps on
# the same pin); 5 ps under the limit allow for the swap's own estimate.
set eco_clock_slew 55.0
# Run close-1: the flow's final report read hold -8.2 ps at FF where sign-off
# read -5.7 ps on other end points, and -0.3 ps at TT as sign-off did. The
# margin covers that spread.
set eco_hold_margin 3.0
set eco_setup_guard 20.0
# A hold path with no candidate under the guard takes the first candidate
# that leaves every pin of its cell this much func setup slack. In run
# close-4 the scan hop from lane 14's tap_operand[0] QN into tap_operand[1]
# SI missed hold by 0.3 ps at FF; its one candidate, the launching flop, as
# RVT reads hold +9.2 ps there and setup +10.7 ps at SS on its path to
# first_sum[17] (record close-5). The stage's setup after the swaps read
# +7.7 ps at SS where sign-off read +7.65 ps (run close-4), and each later
# swap and the undo after the rounds guard that path again.
set eco_setup_floor 5.0
set eco_rounds 8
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
# The RVT twins of every kit cell, not only of the buffers that load_libs
# reads for the port driver
source [file dirname [info script]]/rvt_libs.tcl
load_rvt_libs $eco_corners
set_parasitics_model
restrict_cells
protect_cells

set ::clock_tree_built 1
# Each read of an SDC times the whole design again, so a mode's SDC is read
# only when another one is loaded, or with force set. The port budgets count
# from the mean clock arrival at the time of the read, so the SDC is read
# again (forced) once the clock swaps are in, before each mode's hold
# rounds and for the closing report, as sign-off reads it on the final
# database. Without that read the func hold rounds on run close-3's routing
# kept the budgets of before the clock leaf's swap and read hold at FF
# 2.0 ps better before the rounds (-7.2 against -9.2 ps), and their list of
# swaps differed (run eco-4, record eco-4).
proc use_sdc {mode {force 0}} {
    if {!$force && [info exists ::eco_sdc] && $::eco_sdc eq $mode} return
    read_sdc constraints/$mode.sdc
    set ::eco_sdc $mode
}
use_sdc func
extract_routed $eco_corners
puts "eco: before the swaps, func"
report_eco_slack

set db [ord::get_db]
set block [ord::get_db_block]

# The twin of a kit cell at another threshold: the same name with another
# suffix, if the loaded views have it.
proc twin {master vt} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base from]} { return "" }
    if {$from eq $vt} { return "" }
    set name ${base}_ASAP7_75t_$vt
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    if {![llength [get_lib_cells -quiet */$name]]} { return "" }
    return $name
}

set swaps {}
proc swap_cell {inst to why} {
    global swaps
    set from [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $to]
    lappend swaps [list [$inst getName] $from $to $why]
}

# ------------------------------------------------------------------------------
#  Clock slew at TT
# ------------------------------------------------------------------------------
proc clock_pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "eco: cannot read the slew of [get_full_name $pin]: $text"
    }
    return [expr {max($rise, $fall)}]
}

# Worst slew at TT over the register clock pins, by driving cell
proc clock_drivers_over {corner mark} {
    set worst [dict create]
    set count 0
    set top 0.0
    set top_pin ""
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_clock] {
        # Sign-off judges the flops' clock pins (run close-1: 26,116 pins);
        # the SRAM clock pins have their own drivers (flow/cts.tcl).
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        incr count
        set slew [clock_pin_slew $pin $corner]
        if {$slew > $top} { set top $slew; set top_pin [get_full_name $pin] }
        if {$slew < $mark} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {![dict exists $worst $name] || [lindex [dict get $worst $name] 1] < $slew} {
            dict set worst $name [list $cell $slew]
        }
    }
    puts [format "eco: %d register clock pins, worst slew %.1f ps at %s (%s), %d drivers at %.1f ps or more" \
        $count $top $corner $top_pin [dict size $worst] $mark]
    return $worst
}

set over [clock_drivers_over tt $eco_clock_slew]
dict for {cell entry} $over {
    lassign $entry object slew
    set inst [sta::sta_to_db_inst $object]
    set from [[$inst getMaster] getName]
    set to [twin $from SL]
    if {$to eq "" || ![string match BUF* $from]} {
        puts [format "eco: clock driver %s (%s), %.1f ps: no SLVT buffer twin, left" $cell $from $slew]
        continue
    }
    swap_cell $inst $to clock_slew
    puts [format "eco: clock driver %s %s -> %s (%.1f ps)" $cell $from $to $slew]
}
clock_drivers_over tt $eco_clock_slew

# ------------------------------------------------------------------------------
#  Setup by SLVT twins
# ------------------------------------------------------------------------------
# A path under eco_setup_margin of setup slack (worst corner, func) has every
# LVT cell of its data path that has an SLVT twin swapped for it, a round at
# a time; a swap is taken back when a pin of the cell falls under
# eco_hold_margin of hold slack. Run close-1 routed at +1.3 ps, and sign-off
# read the same +1.3 ps at SS, so the stage does nothing there; it is kept
# for a draw that ends a few ps short.
proc setup_candidate {pin} {
    set cand [hold_candidate $pin]
    if {$cand eq ""} { return "" }
    lassign $cand name master
    set to [twin $master SL]
    if {$to eq ""} { return "" }
    return [list $name $master $to [lindex $cand 3]]
}

# The least hold slack over a cell's pins, at the worst corner
proc hold_slack_ps {pin} { return [cell_slack_ps $pin slack_min] }

proc setup_round {margin guard} {
    global swaps
    set paths {}
    foreach pe [find_timing_paths -path_delay max -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
        set pins {}
        foreach pin [[$pe path] pins] {
            if {[setup_candidate $pin] ne ""} { lappend pins $pin }
        }
        lappend paths [list [expr {[$pe slack] * 1e12}] [get_full_name [$pe pin]] $pins]
    }
    set swapped 0
    foreach path $paths {
        lassign $path slack end pins
        set here 0
        foreach pin $pins {
            set cand [setup_candidate $pin]
            if {$cand eq ""} continue
            lassign $cand name from to inst
            set before [hold_slack_ps $pin]
            swap_cell $inst $to "setup func"
            set after [hold_slack_ps $pin]
            if {$after < $guard && $after < $before} {
                $inst swapMaster [[ord::get_db] findMaster $from]
                set swaps [lrange $swaps 0 end-1]
                continue
            }
            incr here
        }
        puts [format "eco: setup %.1f ps at %s: %d cells to SLVT" $slack $end $here]
        incr swapped $here
    }
    return [list [llength $paths] $swapped]
}

# ------------------------------------------------------------------------------
#  Hold by slower twins
# ------------------------------------------------------------------------------
# A candidate drives a data net (no clock-tree cell, clock gate, reset
# synchronizer, kept cell, port or clock net), is an SLVT cell with an LVT
# twin or an LVT cell with an RVT twin, and keeps its setup slack over the
# guard. SLVT cells are candidates since run mend-1: its three scan hops from
# u_cost_compare.term[48], [49] and [50] QN, flops that placement's setup
# repair had made SLVT, straight into u_satd_sum.result_satd SI pins missed
# hold at FF by 0.8 to 1.2 ps with no candidate left. A probe on mend-1's
# final database with sign-off's parasitics, one corner a session, read
# those flops as LVT at hold +4.4 to +4.8 ps at FF and func setup +37 to
# +43 ps at SS over their pins (record mend-1). Buffers, delay cells and inverters
# come first on a path, then other gates, then the launching flip-flop, whose
# other paths the setup guard covers at all of its pins.
proc hold_candidate {pin} {
    if {[get_property $pin is_port]} { return "" }
    if {[get_property $pin direction] ne "output"} { return "" }
    set cell [get_cells -of_objects $pin]
    if {![llength $cell]} { return "" }
    set name [get_full_name $cell]
    if {[string match clkbuf* $name] || [string match clkload* $name]} { return "" }
    set master [get_property $cell ref_name]
    if {[regexp {^(ICG|DFFASRHQN|fakeram)} $master]} { return "" }
    # Kept cells (the port buffers of flow/place.tcl) stay as they are: the
    # database refuses their swap (ODB-0368, run close-3 on input13078).
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} { return "" }
    if {![regexp {_ASAP7_75t_(SL|L)$} $master -> vt]} { return "" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
    set to [twin $master [expr {$vt eq "SL" ? "L" : "R"}]]
    if {$to eq ""} { return "" }
    set rank [expr {[regexp {^(BUF|HB|INV)} $master] ? 0 : ([regexp {^(SDF|DFF)} $master] ? 2 : 1)}]
    return [list $name $master $to [sta::sta_to_db_inst $cell] $rank]
}

# The least slack of a kind (slack_max, slack_min) over a cell's pins, at
# the worst corner
proc cell_slack_ps {pin kind} {
    set least 1e9
    foreach each [get_pins -of_objects [get_cells -of_objects $pin]] {
        set slack [get_property $each $kind]
        if {$slack eq "" || $slack eq "INF"} continue
        set least [expr {min($least, $slack)}]
    }
    return $least
}

# The least setup slack over a cell's pins, at the worst corner
proc setup_slack_ps {pin} { return [cell_slack_ps $pin slack_max] }

# The first candidate of a path's pins that keeps every pin of its cell
# over guard of func setup slack (worst corner) as RVT becomes RVT. Returns
# 1 when it swapped one, or when a cell of the path was swapped already on
# another path of this round (taken, a dict in the caller).
proc hold_swap {pins guard why taken_var} {
    global swaps
    upvar $taken_var taken
    foreach pin $pins {
        set cand [hold_candidate $pin]
        if {$cand eq ""} {
            # swapped already on another path of this round
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $taken $name]} { return 1 }
            continue
        }
        lassign $cand name from to inst rank
        if {[setup_slack_ps $pin] < $guard} continue
        swap_cell $inst $to $why
        # Setup through the slower twin, at the worst corner, in func
        if {[setup_slack_ps $pin] < $guard} {
            $inst swapMaster [[ord::get_db] findMaster $from]
            set swaps [lrange $swaps 0 end-1]
            continue
        }
        dict set taken $name 1
        return 1
    }
    return 0
}

# The paths of a round are read with the SDC of the mode whose hold is
# repaired; the setup guard is always read with the func SDC. Shift runs
# both clocks at 10 ns, so its own setup slack guards nothing: in run
# close-3 a shift hold round swapped the launching flop of
# u_prep.top_sum[2] to RVT on shift's setup slack, and func setup on its
# path to u_prep.staged_dc[9] fell from +4.6 ps to -9.3 ps at SS.
proc hold_round {mode margin guard} {
    global eco_corners swaps
    set taken [dict create]
    set violators 0
    foreach corner $eco_corners {
        # The path ends go stale once a cell is swapped: each path's slack,
        # end point and candidate pins are read first.
        use_sdc $mode
        set paths {}
        foreach pe [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
            set ranked {}
            foreach pin [[$pe path] pins] {
                set cand [hold_candidate $pin]
                if {$cand ne ""} { lappend ranked [list [lindex $cand 4] $pin] }
            }
            set pins {}
            foreach entry [lsort -integer -index 0 $ranked] { lappend pins [lindex $entry 1] }
            lappend paths [list [expr {[$pe slack] * 1e12}] [get_full_name [$pe pin]] $pins]
        }
        if {[llength $paths]} {
            use_sdc func
        }
        foreach path $paths {
            lassign $path slack end pins
            incr violators
            set done [hold_swap $pins $guard "hold $mode $corner" taken]
            if {!$done} {
                set done [hold_swap $pins $::eco_setup_floor "hold $mode $corner floor" taken]
                if {$done} {
                    puts [format "eco: %s %s hold %.1f ps at %s: swapped under the guard, over the floor" \
                        $mode $corner $slack $end]
                }
            }
            if {!$done} {
                puts [format "eco: %s %s hold %.1f ps at %s: no candidate left" $mode $corner $slack $end]
            }
        }
    }
    return [list $violators [dict size $taken]]
}

# After the rounds: a hold swap on a path of either mode that misses setup
# goes back to its LVT master; the stage reports each such undo.
proc undo_setup_misses {} {
    global swaps
    set undone 0
    foreach mode {func shift} {
        use_sdc $mode
        set cells [dict create]
        foreach pe [find_timing_paths -path_delay max -slack_max 0.0 \
                        -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$pe path] pins] {
                set cell [get_cells -quiet -of_objects $pin]
                if {[llength $cell]} {
                    dict set cells [[sta::sta_to_db_inst $cell] getName] 1
                }
            }
        }
        set kept {}
        foreach swap $swaps {
            lassign $swap name from to why
            if {[string match "hold *" $why] && [dict exists $cells $name]} {
                set inst [[ord::get_db_block] findInst $name]
                $inst swapMaster [[ord::get_db] findMaster $from]
                puts "eco: $mode setup miss through $name: $to back to $from"
                incr undone
                continue
            }
            lappend kept $swap
        }
        set swaps $kept
    }
    puts "eco: $undone hold swaps taken back for setup"
    return $undone
}

# Setup first (func SDC), so that the hold swaps see the faster twins
set eco_setup_margin 0.5
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [setup_round $eco_setup_margin $eco_hold_margin] violators swapped
    puts "eco: setup round $round: $violators paths under $eco_setup_margin ps, $swapped cells swapped"
    if {$swapped == 0} break
}

foreach mode {func shift} {
    use_sdc $mode 1
    puts "eco: $mode mode before its hold swaps"
    report_eco_slack
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        lassign [hold_round $mode $eco_hold_margin $eco_setup_guard] violators swapped
        puts "eco: $mode round $round: $violators paths under $eco_hold_margin ps, $swapped cells swapped"
        if {$swapped == 0} break
    }
}
undo_setup_misses

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------
foreach mode {func shift} {
    use_sdc $mode 1
    puts "eco: after the swaps, $mode"
    report_eco_slack
}
use_sdc func

set handle [open $build/reports/5_3_eco_swaps.txt w]
puts $handle "# cell from to reason (flow/eco.tcl)"
foreach swap $swaps { puts $handle [join $swap "  "] }
close $handle
puts "eco: [llength $swaps] cells swapped, listed in reports/5_3_eco_swaps.txt"
report_cell_classes $build/reports/5_3_eco_cells.txt

# This session's database is not written: its extraction has rewritten the
# wires. flow/eco_apply.tcl applies the list to the routed database.

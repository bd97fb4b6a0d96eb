# ==============================================================================
#  cts.tcl : clock trunk and tree, post-tree repair
# ==============================================================================
source [file dirname [info script]]/load.tcl

read_db $build/3_place.odb
load_libs
read_sdc constraints/flow.sdc
set_parasitics_model
restrict_cells

# The tree builder reconnects every register clock pin and stops on a
# dont_touch flop (ODB-0370), so the synchronizers are released here.
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree that arrives well ahead
# of the flops. Their clock pins leave the net now and join the register tree
# after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# ------------------------------------------------------------------------------
#  Trunk
# ------------------------------------------------------------------------------
# The clk port is on the south edge. A trunk buffer fixed at the core centre
# takes every clk load, so the tree below it starts from the middle of the
# sinks and reaches the lane band at the north edge as deep as the rest.
proc build_trunk {block port master_name name} {
    set port_net [[$block findBTerm $port] getNet]
    set master [[ord::get_db] findMaster $master_name]
    set trunk [odb::dbInst_create $block $master $name]
    set trunk_net [odb::dbNet_create $block ${name}_net]
    $trunk_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            $iterm disconnect
            $iterm connect $trunk_net
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            [$trunk findITerm [$mterm getName]] connect $port_net
        } else {
            [$trunk findITerm [$mterm getName]] connect $trunk_net
        }
    }
    # Core centre, on a site and a row
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round($::site_width * $dbu)}]
    set row [expr {round($::row_height * $dbu)}]
    set x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) / 2 / $site) * $site}]
    set y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / 2 / $row) * $row}]
    $trunk setLocation $x $y
    $trunk setPlacementStatus FIRM
    return $trunk
}
set trunk [build_trunk $block clk $clock_trunk_buffer clk_trunk]
puts "cts: trunk [$trunk getName] at [$trunk getLocation]"
# The trunk keeps its place while the cells around it are legalized.
detailed_placement
$trunk setPlacementStatus FIRM

# ------------------------------------------------------------------------------
#  Clock gates
# ------------------------------------------------------------------------------
# ICGx1 drives the root of its subtree with a 150 ps slew and 70 to 80 ps of
# delay at SS (run final-1), and that stage varies most with the wire's load.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
        incr gates
    }
}
puts "cts: $gates clock gates take $clock_gate_cell"
detailed_placement
$trunk setPlacementStatus FIRM

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------
# Leaf clusters of at most 10 sinks and 30 um keep the leaf wires short: with
# 50 um, a leaf of u_west's write gate reached 80 ps of slew at TT (run
# signoff-1). Given the diameter alone, the builder took clusters of 30.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

# Each SRAM joins the leaf net of the nearest flop whose clock is not gated:
# the SRAMs take clk itself (their enables gate them), so a leaf below a
# clock gate would stop them. A net counts as ungated when the drivers from
# it back to the trunk are buffers and inverters only.
proc leaf_is_ungated {net trunk_net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {($trunk_net ne "NULL" && $trunk_net ne "" && [$net getName] eq [$trunk_net getName])
                || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
            return 0
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne ""} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return 0
        }
        set net $next
    }
    return 0
}
set trunk_net [$block findNet clk_trunk_net]
set ungated [dict create]
foreach entry $sram_clocks {
    lassign $entry inst old_net
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach flop [$block getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance >= $best_distance} continue
        set leaf [[$flop findITerm CLK] getNet]
        set name [$leaf getName]
        if {![dict exists $ungated $name]} {
            dict set ungated $name [leaf_is_ungated $leaf $trunk_net]
        }
        if {[dict get $ungated $name]} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no flop on an ungated clock leaf for [$inst getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    $pin connect $leaf
    puts "cts: [$inst getName] clk on [$leaf getName] (flop [$best getName])"
}

# Each SRAM clock pin adds 25 fF to its leaf. In run clean-2 the leaf of the
# luma-map SRAMs, driven by a BUFx8, gave 3 flops 68.0 ps of clock slew at TT
# in sign-off (limit 60 ps). Each leaf driver with an SRAM clock pin on its
# net takes the trunk buffer's size here, before the post-tree repair and the
# routing, instead of in the ECO stage.
set upsized 0
foreach entry $sram_clocks {
    set inst [lindex $entry 0]
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set from [[$driver getMaster] getName]
        if {[string match BUF* $from] && $from ne $clock_trunk_buffer} {
            replace_cell [$driver getName] $clock_trunk_buffer
            incr upsized
            puts "cts: [$driver getName] $from -> $clock_trunk_buffer for [$inst getName]/clk"
        }
    }
}
puts "cts: $upsized SRAM clock leaf drivers upsized"
detailed_placement

# ------------------------------------------------------------------------------
#  Post-tree repair
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Gate balance
# ------------------------------------------------------------------------------
# The tree builder balances each clock gate's subtree against the register
# tree only coarsely: in sign-off on run final-1 the gated registers arrived
# at 477 to 624 ps at SS, the ungated ones at 555 to 611. Each gate on clk
# whose registers arrive early by more than half a delay buffer gets that many
# buffers ahead of its clock pin, measured at SS on the placement estimate.
proc clock_arrival {inst pin} {
    set arrival ""
    foreach vertex [[get_pins "[$inst getName]/$pin"] vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL" && $path ne ""} { set arrival [expr {[$path arrival] * 1e12}] }
    }
    if {$arrival eq ""} { error "cts: no clock arrival at [$inst getName]/$pin" }
    return $arrival
}

proc gate_registers {inst} {
    set registers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend registers $load
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc gate_report {label gates registers} {
    sta::worst_slack -max
    set gated {}
    foreach gate $gates { lappend gated {*}[lmap register [gate_registers $gate] {clock_arrival $register CLK}] }
    set free [lmap register $registers {clock_arrival $register CLK}]
    puts [format "cts: %s gated %d registers %.1f to %.1f ps (mean %.1f), ungated %d %.1f to %.1f ps (mean %.1f)" \
        $label [llength $gated] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [mean $gated] \
        [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [mean $free]]
}

set free_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set name [$leaf getName]
    if {![dict exists $ungated $name]} { dict set ungated $name [leaf_is_ungated $leaf $trunk_net] }
    if {[dict get $ungated $name]} { lappend free_registers $inst }
}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[leaf_is_ungated [[$inst findITerm CLK] getNet] $trunk_net] && [llength [gate_registers $inst]]} {
        lappend gates $inst
    }
}
gate_report "before balance," $gates $free_registers

# Every gate is measured before any buffer goes in.
sta::worst_slack -max
set target [mean [lmap register $free_registers {clock_arrival $register CLK}]]
set counts {}
foreach gate $gates {
    set early [expr {$target - [mean [lmap register [gate_registers $gate] {clock_arrival $register CLK}]]}]
    lappend counts [expr {max(0, int(floor($early / $clock_delay_step + 0.5)))}]
}
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach gate $gates count $counts {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name gate_delay_$added -net_name gate_delay_net_$added
        incr added
    }
}
estimate_parasitics -placement
puts "cts: $added delay buffers ahead of [llength $gates] clock gates"
gate_report "after balance," $gates $free_registers
detailed_placement

# ------------------------------------------------------------------------------
#  Crossing paths
# ------------------------------------------------------------------------------
# A synchronizer's input from ring_clk shares its nets with ring-domain loads,
# whose hold carries the ring clock's 300 ps of uncertainty. Hold repair would
# put that delay on the shared net, and so on the crossing against its 1 ns
# bound. The other loads of each net on the way move behind a buffer of their
# own, and the crossing's nets are then kept from repair.
set sync_inputs [get_pins -quiet *_sync.stage0*/D]
if {![llength $sync_inputs]} { error "cts: no synchronizer first stage found" }
set crossing_nets [dict create]
foreach path [find_timing_paths -from [get_clocks ring_clk] -to $sync_inputs -path_delay max \
        -group_path_count 1000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    foreach pin [lrange $pins 0 end-1] next [lrange $pins 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $crossing_nets $name]} continue
        set others {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_full_name $load] ne [get_full_name $next]} { lappend others $load }
        }
        if {[llength $others]} {
            set index [dict size $crossing_nets]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $others \
                -buffer_name crossing_split_$index -net_name crossing_split_net_$index
        }
        dict set crossing_nets $name [get_full_name $next]
    }
}
foreach name [dict keys $crossing_nets] { set_dont_touch [get_nets $name] }
puts "cts: [dict size $crossing_nets] crossing nets kept from repair"
estimate_parasitics -placement

unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_hold $hold_margin $repair_max_utilization
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------
protect_cells
report_clock_skew
report_cell_classes $build/reports/4_cts_cells.txt
# Repair and scan cells join the supply nets
global_connect

write_db $build/4_cts.odb

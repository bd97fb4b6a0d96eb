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
#  Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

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
detailed_placement

# ------------------------------------------------------------------------------
#  Post-tree repair
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/flow.sdc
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

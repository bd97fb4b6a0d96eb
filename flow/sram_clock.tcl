# ==============================================================================
#  sram_clock.tcl : a leaf buffer of their own for the SRAM clock pins
# ==============================================================================
# Reads the global route (5_1_grt.odb) and writes 5_1_sram_clock.odb, which
# the detailed router reads.
#
# The tree stage (flow/cts.tcl) hangs each SRAM clock pin on the leaf net of
# the nearest flop whose clock is not gated. Each SRAM clock pin loads that
# net with 25 fF, and the wire out to the SRAMs passes flops on its way: in
# run close-3, sign-off read 64.4 ps of clock slew at TT (limit 60 ps) on
# u_west.map_write_en, one of the eight flops on the leaf of the two
# luma-map SRAMs, with the leaf driver a BUFx16f at SLVT; the register pins
# beside the leaf buffer read 27 ps, those on the way to the SRAMs 52 to 64
# ps, and the SRAM pins themselves 91 and 95 ps (flow/eco.tcl's extraction
# of that database at TT).
#
# Here each such leaf gets a sibling: a buffer of the trunk's size on the
# same parent net as the leaf buffer, placed at the middle of its SRAM clock
# pins, drives them alone. The SRAMs keep their clock depth, and the flops'
# leaf keeps its short wires. Only the new buffers are legalized (every
# other cell is locked meanwhile), and global route gives the changed nets
# their guides incrementally. That incremental route also gave new guides to
# other nets: in run close-4, to 14,126 of the 141,630 nets, which moved the
# global-route setup estimate from +0.1 to -4.1 ps (record close-4).
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/route_layers.tcl

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
    error "sram_clock: 5_1_grt.odb holds no global route"
}
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
set_route_adjustments
global_route -start_incremental

# Leaf nets that drive SRAM clock pins and register clock pins both
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "sram_clock: [$inst getName]/clk is not connected" }
    dict lappend leaves [$net getName] $pin
}
set master [$db findMaster $clock_trunk_buffer]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($::site_width * $dbu)}]
set row [expr {round($::row_height * $dbu)}]
set split 0
set buffers {}
dict for {name pins} $leaves {
    set leaf [$block findNet $name]
    set driver ""
    set registers 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            incr registers
        }
    }
    if {$registers == 0} {
        puts "sram_clock: $name drives SRAM clock pins only, kept"
        continue
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "sram_clock: the leaf $name has no buffer driver"
    }
    set parent [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$split]
    set net [odb::dbNet_create $block clknet_sram_$split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) / $site) * $site}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) / $row) * $row}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts "sram_clock: [$buffer getName] ($clock_trunk_buffer) beside [$driver getName] on [$parent getName],\
          $registers register clock pins left on $name, drives [join [lmap pin $pins {[$pin getInst] getName}] {, }]"
    incr split
}
puts "sram_clock: $split SRAM clock leaf buffers"

# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach buffer $buffers {
    puts "sram_clock: [$buffer getName] at [$buffer getLocation]"
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_sram_clock_congestion.rpt \
    -allow_congestion
foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set guides [llength [$net getGuides]]
        if {$guides == 0} { error "sram_clock: no global route on [$net getName]" }
        puts "sram_clock: [$net getName] has $guides guides"
    }
}

write_db $build/5_1_sram_clock.odb

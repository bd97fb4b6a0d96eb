# ==============================================================================
#  load.tcl : kit views, corners and settings for each stage
# ==============================================================================
set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
source [file dirname [info script]]/settings.tcl
suppress_message STA 1212

# ------------------------------------------------------------------------------
#  Physical views
# ------------------------------------------------------------------------------
set srams {fakeram7_256x32 fakeram_256x128 fakeram7_256x34}

proc load_lefs {} {
    global platform srams
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram $srams {
        read_lef $platform/lef/$sram.lef
    }
}

# ------------------------------------------------------------------------------
#  Timing views
# ------------------------------------------------------------------------------
# Setup is judged at SS and hold at FF. The kit's ps/fF views are read first
# so that the SDC keeps those units. RVT is read only for the port driver.
proc kit_libs {vt corner} {
    global platform
    set dir $platform/lib/NLDM
    if {$vt eq "R"} {
        return [list $dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
    }
    return [list \
        $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}

proc load_libs {{corners {ss ff}}} {
    global platform srams
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {L SL R} {
            foreach lib [kit_libs $vt [string toupper $corner]] {
                read_liberty -corner $corner $lib
            }
        }
        foreach sram $srams {
            read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
        }
    }
}

# ------------------------------------------------------------------------------
#  Cell use
# ------------------------------------------------------------------------------
# The x1p/xp cells crowd the pins, DFFHQx4 has no scan twin and RVT is only
# the port driver. SLVT is freed for setup repair alone.
proc restrict_cells {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQ* */*_ASAP7_75t_R}]
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

# The reset synchronizers keep their cells through repair. The tree stage
# releases them while it rewires clock pins.
proc protect_cells {} {
    set kept [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
    if {[llength $kept]} { set_dont_touch $kept }
}

# The port buffers from placement (input*, output*), as cells
proc port_buffer_cells {{kind "input|output"}} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^($kind)\[0-9\]+\$" [$inst getName]]} { lappend names [$inst getName] }
    }
    return [get_cells $names]
}

# Hold repair on a port's path puts its delay on the net between the port and
# its buffer, or between the buffer and the logic, where the port buffer is
# the only load or driver: the port buffers are released for the repair.
# The HB delay cells are barred with the other *xp* cells, and are freed here:
# with buffers alone, the 300 ps of ring_clk hold takes over 20 cells a path.
proc repair_hold {margin max_utilization} {
    set buffers [port_buffer_cells]
    set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
    unset_dont_touch $buffers
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_utilization $max_utilization
    set_dont_use $delay_cells
    set_dont_touch $buffers
}

# ------------------------------------------------------------------------------
#  Parasitics estimate
# ------------------------------------------------------------------------------
proc set_parasitics_model {} {
    global platform clock_wire_resistance clock_wire_capacitance
    source $platform/setRC.tcl
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
}

# The kit's extraction rules leave the vias without resistance. The cut
# layers take the platform's via values (kilohms in setRC.tcl, ohms here), so
# that the flow's routed timing counts its vias as sign-off does. The result
# goes through a SPEF file: extracted in the session alone, it reached no
# timing corner, and the routed reports of run final-1 were timed without
# wire parasitics.
# With a list of corners the SPEF is read for each of them (the ECO stage);
# read once for all corners, the FF hold of run final-2 read -13.7 ps where
# sign-off, one corner at a time, read -9.1 ps.
proc extract_routed {{corners {}}} {
    global platform build
    set handle [open $platform/setRC.tcl]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $text] {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
    if {![info exists ::routed_corner]} {
        define_process_corner -ext_model_index 0 routed
        set ::routed_corner 1
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/extracted_[pid].spef
    write_spef $spef
    if {[llength $corners]} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    file delete $spef
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    # Tree cells and hold buffers by the names that CTS and repair give them
    if {[regexp {^(clkbuf|clkload|delaybuf|clk_trunk)} [$inst getName]]} { return clock_tree }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { return hold_buffer }
    switch -glob -- $name {
        TAPCELL*  { return tap }
        FILLER*   { return fill }
        DECAP*    { return fill }
        TIE*      { return tie }
        ICG*      { return clock_gate }
        DFF*      { return flop }
        SDF*      { return flop }
        BUF*      { return buffer }
        HB*       { return buffer }
        INV*      { return inverter }
    }
    return combinational
}

proc report_cell_classes {file} {
    set counts [dict create]
    set vts [dict create L 0 SL 0 R 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set class [cell_class $inst]
        dict incr counts $class
        if {$class in {macro tap fill}} continue
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr vts $vt }
    }
    set handle [open $file w]
    puts $handle [format "%-16s %8s" class cells]
    foreach class {flop clock_gate combinational inverter buffer clock_tree hold_buffer tie tap macro fill} {
        set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
        puts $handle [format "%-16s %8d" $class $count]
    }
    puts $handle [format "%-16s %8d" "logic total" $cells]
    foreach vt {L SL R} {
        set share [expr {$cells ? 100.0 * [dict get $vts $vt] / $cells : 0.0}]
        puts $handle [format "%-16s %8d %6.1f%%" "${vt}VT cells" [dict get $vts $vt] $share]
    }
    close $handle
    puts [exec cat $file]
}

# ------------------------------------------------------------------------------
#  Detailed routing
# ------------------------------------------------------------------------------
# Detailed route on M2 up to the top signal layer, then up to two rounds of
# antenna repair, each routed again. Reports go to PREFIX_drc.rpt and
# PREFIX_antenna.rpt.
proc route_with_antennas {prefix tag} {
    global signal_layer_max
    set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
    set route_args [list -output_drc ${prefix}_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
        puts "$tag: antenna repair, round $round"
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file ${prefix}_antenna.rpt
    global_connect
}

# ==============================================================================
#  report.tcl : timing of one mode on a stage's checkpoint
# ==============================================================================
# Setup at SS and hold at FF, with the mode's sign-off SDC and its derates.
source [file dirname [info script]]/load.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)

read_db $build/$stage.odb
load_libs
source [file dirname [info script]]/rvt_libs.tcl
load_rvt_libs {ss ff}
set_parasitics_model
# After the tree, the port budgets count from the built tree's mean arrival,
# so the SDC is read once parasitics are in; they are made again after it,
# since a port load set later is timed wrongly until then.
set ::clock_tree_built [expr {![string match 3_* $stage]}]
proc stage_parasitics {stage} {
    global platform
    if {[string match 3_* $stage] || [string match 4_* $stage]} {
        estimate_parasitics -placement
    } elseif {[string match 5_1_* $stage]} {
        estimate_parasitics -global_routing
    } else {
        # Routed: extracted with the kit's rules, the same at both corners
        # Read for each corner: read once for all, the FF hold of run
        # final-2 read -13.7 ps where sign-off, one corner at a time, read
        # -9.1 ps.
        extract_routed {ss ff}
    }
}
stage_parasitics $stage
read_sdc constraints/$mode.sdc
stage_parasitics $stage

set prefix $build/reports/${stage}_$mode

report_checks -path_delay max -corner ss -group_path_count 20 -format end > $prefix.setup_end.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $prefix.hold.rpt
check_setup -verbose > $prefix.check_setup.rpt
# Every hold-side check that fails, at either corner, by end point: data, removal and
# clock gating, so that the summary's worst hold slack can be traced.
report_check_types -min_delay -removal -clock_gating_hold -violators -format end -digits 1 \
    > $prefix.hold_violators.rpt
# North ports (DR-11): the worst input and output paths at SS
set north_in  [get_ports {src_c_rdata* src_y_rdata*}]
set north_out [get_ports {src_c_re src_c_addr* src_y_re src_y_addr*}]
report_checks -path_delay max -corner ss -from $north_in -group_path_count 3 -digits 1 > $prefix.north_in.rpt
report_checks -path_delay max -corner ss -to $north_out -group_path_count 3 -digits 1 > $prefix.north_out.rpt

# Worst port slack by interface: setup at SS, hold at FF, from the inputs and
# to the outputs of each edge's ports.
proc port_slack {ports delay corner direction} {
    if {![llength $ports]} { return "-" }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    # One path per path group comes back, in group order: take the least.
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner $side $ports] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return "-" }
    return [format "%.1f" $worst]
}
set handle [open $prefix.summary.txt w]
puts $handle [format "%-24s %10s" item value]
puts $handle [format "%-24s %10.1f" "setup wns ss (ps)" [sta::worst_slack -max -corner ss]]
puts $handle [format "%-24s %10.1f" "setup tns ss (ps)" [sta::total_negative_slack -max -corner ss]]
puts $handle [format "%-24s %10.1f" "hold wns ff (ps)" [sta::worst_slack -min -corner ff]]
puts $handle [format "%-24s %10.1f" "hold tns ff (ps)" [sta::total_negative_slack -min -corner ff]]
puts $handle [format "%-24s %10s" "north input wns (ps)" [port_slack $north_in max ss in]]
puts $handle [format "%-24s %10s" "north output wns (ps)" [port_slack $north_out max ss out]]
close $handle
puts [exec cat $prefix.summary.txt]

set handle [open $prefix.ports.txt w]
puts $handle [format "%-10s %12s %12s %12s %12s" interface "in setup" "out setup" "in hold" "out hold"]
foreach {name pattern} {north {src_*} west {lmap_*} east {dec_*} ring {ring_in* ring_out*} scan {scan_*}} {
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    puts $handle [format "%-10s %12s %12s %12s %12s" $name \
        [port_slack $inputs max ss in] [port_slack $outputs max ss out] \
        [port_slack $inputs min ff in] [port_slack $outputs min ff out]]
}
close $handle
puts [exec cat $prefix.ports.txt]

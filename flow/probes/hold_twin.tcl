# ==============================================================================
#  hold_twin.tcl : hold and setup of the term[48..50] scan hops, per twin
# ==============================================================================
# Reads the final database (build/flow/6_final.odb) with the Liberty files,
# the parasitics (build/signoff/gerenuk_cpe/parasitics/CORNER.spef) and the
# SDC helper of the last sign-off run, one corner and one mode a session
# (PROBE_MODE func or shift, PROBE_CORNER SS, TT or FF), and reports the
# worst slacks, the setup and hold slack over the pins of
# u_control.u_cost_compare.term[48], [49] and [50], and the hold slack at the
# SI pins they drive, with those flops as they are, then as LVT, then as RVT.
# Run mend-1 (record mend-1) used it to choose the ECO stage's rule for SLVT
# cells. A probe only, for example:
#   PROBE_MODE=func PROBE_CORNER=FF openroad -no_init -no_splash -exit flow/probes/hold_twin.tcl
set here build/signoff/gerenuk_cpe
set sta_tcl $here/timing/$::env(PROBE_MODE)/$::env(PROBE_CORNER)/sta.tcl
set handle [open $sta_tcl]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs]} {
    error "hold_twin: no Liberty list in $sta_tcl"
}
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db build/flow/6_final.odb
set spef $here/parasitics/$::env(PROBE_CORNER).spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(PROBE_MODE).sdc

set flops {term[50] term[48] term[49]}
set ends {95 67 68}
proc flop {name} { return [get_cells "u_control.u_cost_compare.${name}\$_DFF_P_"] }
proc report_hops {tag} {
    global flops ends
    puts [format "hold_twin: %s: worst setup %.2f ps, worst hold %.2f ps" \
        $tag [sta::worst_slack -max] [sta::worst_slack -min]]
    foreach name $flops {
        set setup 1e9
        set hold 1e9
        foreach pin [get_pins -of_objects [flop $name]] {
            set slack [get_property $pin slack_max]
            if {$slack ni {"" INF}} { set setup [expr {min($setup, $slack)}] }
            set slack [get_property $pin slack_min]
            if {$slack ni {"" INF}} { set hold [expr {min($hold, $slack)}] }
        }
        puts [format "hold_twin:   %s %s: setup %.2f ps, hold %.2f ps" $name \
            [get_property [flop $name] ref_name] $setup $hold]
    }
    foreach end $ends {
        set pin [get_pins "u_datapath.u_satd_sum.result_satd\[$end\]\$_DFFE_PP_/SI"]
        puts [format "hold_twin:   result_satd\[%s\] SI hold %.2f ps" $end [get_property $pin slack_min]]
    }
}
report_hops "as built"
foreach vt {L R} {
    foreach name $flops {
        [sta::sta_to_db_inst [flop $name]] swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    }
    report_hops "as ${vt}VT"
}

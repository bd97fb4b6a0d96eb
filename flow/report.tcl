# ==============================================================================
#  report.tcl : timing of one mode on a stage's checkpoint
# ==============================================================================
# Setup at SS and hold at FF, with the mode's sign-off SDC and its derates.
source [file dirname [info script]]/load.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)

read_db $build/$stage.odb
load_libs
read_sdc constraints/$mode.sdc
set_parasitics_model
if {[string match 3_* $stage]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set prefix $build/reports/${stage}_$mode

report_checks -path_delay max -corner ss -group_path_count 20 -format end > $prefix.setup_end.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $prefix.hold.rpt
check_setup -verbose > $prefix.check_setup.rpt

set handle [open $prefix.summary.txt w]
puts $handle [format "%-24s %10s" item value]
puts $handle [format "%-24s %10.1f" "setup wns ss (ps)" [sta::worst_slack -max -corner ss]]
puts $handle [format "%-24s %10.1f" "setup tns ss (ps)" [sta::total_negative_slack -max -corner ss]]
puts $handle [format "%-24s %10.1f" "hold wns ff (ps)" [sta::worst_slack -min -corner ff]]
puts $handle [format "%-24s %10.1f" "hold tns ff (ps)" [sta::total_negative_slack -min -corner ff]]
close $handle
puts [exec cat $prefix.summary.txt]

# ==============================================================================
#  hold_sdc.tcl : one hold path under the flow SDC and under a mode's SDC
# ==============================================================================
# Reads PROBE_DB (a global-routed database) as flow/report.tcl does and
# reports the FF hold path to PROBE_PIN after reading each SDC named in
# PROBE_SDC (constraints/NAME.sdc, one after the other in one session), so
# that runs with flow and with func can be set side by side. PROBE_RC is
# the estimate (global_routing, the default, or placement). A probe only.
source [file dirname [info script]]/../load.tcl

read_db $::env(PROBE_DB)
load_libs
set_parasitics_model
set ::clock_tree_built 1
set rc [expr {[info exists ::env(PROBE_RC)] ? $::env(PROBE_RC) : "global_routing"}]
foreach sdc $::env(PROBE_SDC) {
    estimate_parasitics -$rc
    read_sdc constraints/$sdc.sdc
    estimate_parasitics -$rc
    puts "probe: ==== constraints/$sdc.sdc ===="
    puts "probe: hold wns ff [sta::worst_slack -min -corner ff]"
    report_checks -path_delay min -corner ff -to [get_pins $::env(PROBE_PIN)] \
        -fields {slew capacitance input_pin} -digits 1
    report_checks -path_delay min -corner ff -group_path_count 3 -format end -digits 1
}

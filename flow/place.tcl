# ==============================================================================
#  place.tcl : repair and detailed placement after the stitch
# ==============================================================================
# Runs in a session of its own: the stitch edits the netlist under OpenSTA,
# and repair_design crashed on the timing graph left from before it.
source [file dirname [info script]]/load.tcl

read_db $build/3_2_stitch.odb
load_libs
read_sdc constraints/flow.sdc
set_parasitics_model
restrict_cells
protect_cells
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets exactly one buffer. They are kept through repair,
# which would otherwise remove or multiply them. The fetch request outputs
# lose synthesis's buffer first, so that each register drives its port buffer
# through the inverter on its QN alone (DR-11).
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {![regexp {^src_[cy]_(re|addr\[[0-9]+\])$} [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1} continue
    set source [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    $bterm disconnect
    odb::dbNet_destroy $net
    $bterm connect $source
    incr removed
}
puts "place: $removed synthesis buffers taken off the fetch request outputs"

set synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
unset_dont_touch $synchronizers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_dont_touch $synchronizers

# global_connect skips dont_touch cells, so the port buffers join the
# supplies before they are kept.
global_connect
set port_buffers [port_buffer_cells]
puts "place: [llength $port_buffers] port buffers"
set_dont_touch $port_buffers

# ------------------------------------------------------------------------------
#  Electrical repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Setup repair
# ------------------------------------------------------------------------------
# SLVT is freed here alone, so it goes only where slack needs it.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization \
    -max_iterations $repair_max_iterations
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_cell_classes $build/reports/3_place_cells.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Repair and scan cells join the supply nets
global_connect

write_db $build/3_place.odb
write_verilog $build/3_place.v

# ==============================================================================
#  global_place.tcl : global placement around the lane slots
# ==============================================================================
source [file dirname [info script]]/load.tcl

read_db $build/2_floorplan.odb
load_libs
read_sdc constraints/flow.sdc
set_parasitics_model
restrict_cells
protect_cells
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------
# The lane registers are FIRM from the floorplan, so the placer builds the rest
# around them. CI places without timing-driven repair (PLACE_TIMING_DRIVEN=0),
# since its checks need only a legal global placement.
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN) ne ""} {
    set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}
global_placement -density $place_density -routability_driven {*}[expr {$place_timing_driven ? "-timing_driven" : ""}] \
    -pad_left $place_padding -pad_right $place_padding

write_db $build/3_1_global.odb

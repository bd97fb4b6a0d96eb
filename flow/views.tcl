# ==============================================================================
#  views.tcl : hand-off views of the final database at one corner
# ==============================================================================
source [file dirname [info script]]/load.tcl

set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

# One corner a session: with both loaded, the fast model would get the slow
# corner's clock-to-output and hide hold misses at the top.
read_db $build/6_final.odb
load_libs [list $corner]
set_parasitics_model
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The clock ports' driving cell would be counted into every arc of the model.
set_drive 0 [get_ports {clk ring_clk}]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$corner.lib

# Corner-free views, once
if {$corner eq "ss"} {
    write_abstract_lef $views/$::env(DESIGN).lef
    write_verilog $views/$::env(DESIGN).v
    write_spef $views/$::env(DESIGN).spef
    write_sdc -no_timestamp $views/$::env(DESIGN).sdc
}

# ==============================================================================
#  stitch.tcl : scan chains by clock domain and location, after global placement
# ==============================================================================
source [file dirname [info script]]/load.tcl

read_db $build/3_1_global.odb

source [file dirname [info script]]/scan_stitch.tcl

# Scan cells join the supply nets
global_connect

write_db $build/3_2_stitch.odb

# ==============================================================================
#  final.tcl : fill and final views
# ==============================================================================
source [file dirname [info script]]/load.tcl

read_db $build/5_route.odb

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

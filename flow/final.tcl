# ==============================================================================
#  final.tcl : fill and final views
# ==============================================================================
source [file dirname [info script]]/load.tcl

# The routed database, or the hold ECO's (make ECO=1)
read_db $build/$::env(ROUTED).odb

# Plain fillers only: decap cells added after routing can break spacing to
# the wires on M1. The placer fills beside each cell with a filler of its own
# threshold implant, so each threshold in use needs its fillers (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

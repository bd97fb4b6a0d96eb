# ==============================================================================
#  synth_report.tcl : cell count by class of the synthesized netlist
# ==============================================================================
source [file dirname [info script]]/load.tcl

load_lefs
load_libs ss
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

report_cell_classes $build/reports/1_synth_cells.txt

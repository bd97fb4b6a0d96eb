# ==============================================================================
#  func.sdc : functional mode, clk at 1.0 GHz
# ==============================================================================
set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  300 [get_clocks ring_clk]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
#  Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, so their cells take twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
#  North: source sample fetch (clk)
# ------------------------------------------------------------------------------
set north_in  [get_ports {src_c_rdata[*] src_y_rdata[*]}]
set north_out [get_ports {src_c_re src_c_addr[*] src_y_re src_y_addr[*]}]

set_input_delay  {*}$clk_outside -max 650 $north_in
set_input_delay  {*}$clk_outside -min 0   $north_in
set_output_delay {*}$clk_outside -max 650 $north_out
set_output_delay {*}$clk_outside -min 0   $north_out

# ------------------------------------------------------------------------------
#  West: luma map stream (clk)
# ------------------------------------------------------------------------------
set west_in  [get_ports {lmap_valid lmap_data[*]}]
set west_out [get_ports lmap_ready]

set_input_delay  {*}$clk_outside -max 450 $west_in
set_input_delay  {*}$clk_outside -min 0   $west_in
set_output_delay {*}$clk_outside -max 450 $west_out
set_output_delay {*}$clk_outside -min 0   $west_out

# ------------------------------------------------------------------------------
#  East: decision stream (clk)
# ------------------------------------------------------------------------------
set east_in  [get_ports dec_ready]
set east_out [get_ports {dec_valid dec_data[*] dec_last}]

set_input_delay  {*}$clk_outside -max 400 $east_in
set_input_delay  {*}$clk_outside -min 0   $east_in
set_output_delay {*}$clk_outside -max 400 $east_out
set_output_delay {*}$clk_outside -min 0   $east_out

# ------------------------------------------------------------------------------
#  South: ring interface (ring_clk)
# ------------------------------------------------------------------------------
set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out[*]}]

# ------------------------------------------------------------------------------
#  South: scan ports (chains 0-14 on clk, chain 15 on ring_clk)
# ------------------------------------------------------------------------------
# The chains are idle in this mode, and half a period is given to each side.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                               scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                               scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_outside  -max 500 $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0   $clk_scan_in
set_output_delay {*}$clk_outside  -max 500 $clk_scan_out
set_output_delay {*}$clk_outside  -min 0   $clk_scan_out
set_input_delay  {*}$ring_outside -max 500 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0   $ring_scan_in
set_output_delay {*}$ring_outside -max 500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0   $ring_scan_out

# ------------------------------------------------------------------------------
#  Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous to both clocks and are released through
# their synchronizers (bypassed while scan_en is high). The bound keeps every
# path into a register within 1 ns. Paths on to output ports are left out,
# since their output delay would be charged against the same 1 ns.
set reset_ports     [get_ports {rst_n ring_rst_n}]
set reset_endpoints [concat [all_registers -data_pins] [all_registers -async_pins]]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $reset_endpoints
# No hold relation exists with an asynchronous source.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
#  Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous and every crossing lands on a synchronizer.
# The bound keeps each crossing within 1 ns of wire and logic.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound for the crossings towards clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the crossings towards clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ==============================================================================
#  settings.tcl : floorplan, slot and scan settings
# ==============================================================================
# Plain 'set NAME VALUE' lines only: scripts/check_floorplan.py reads them too.

# ------------------------------------------------------------------------------
#  Core
# ------------------------------------------------------------------------------
set core_utilization        0.54
set core_aspect             1.3
set core_margin             2.16
set core_step               2.16
set site_width              0.054
set row_height              0.27

# ------------------------------------------------------------------------------
#  SRAM columns
# ------------------------------------------------------------------------------
set macro_halo              1.08
set sram_channel            6.0

# ------------------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------------------
set tap_distance            25

# ------------------------------------------------------------------------------
#  Lane slots
# ------------------------------------------------------------------------------
set lane_count              16
set lane_edge_gap           0.216
set lane_slot_pitch         1.728
set lane_row_step           2
set lane_top_free_rows      1
set lane_capture_depth      3

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set scan_chains             16
set scan_ring_chain         15

# ------------------------------------------------------------------------------
#  Cell flavours
# ------------------------------------------------------------------------------
set slvt_share_max          28

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
set signal_layer_max        M7
set route_adjustment        0.25

# ------------------------------------------------------------------------------
#  Placement and repair
# ------------------------------------------------------------------------------
set place_density           0.62
set place_timing_driven     1
set place_padding           0
set repair_max_utilization  80
set setup_margin            0
set repair_max_iterations   1500
set hold_margin             0
# Global route repairs with margins (ps) for what routing moves. Run clean-2:
# FF hold went from -0.6 ps at global route to -14.3 ps in sign-off, and
# 9 pins ended over the 320 ps slew limit by up to 4.5 ps.
set grt_hold_margin         5
set grt_slew_margin         10

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
set clock_trunk_buffer      BUFx16f_ASAP7_75t_L
set clock_root_buffer       BUFx12f_ASAP7_75t_L
set clock_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_cell         ICGx3_ASAP7_75t_L
set clock_cluster_size      10
set clock_cluster_diameter  30
set clock_delay_buffer      BUFx12f_ASAP7_75t_L
# One delay buffer with a single load, at SS (15 to 20 ps in run final-1)
set clock_delay_step        17

# The platform's clock wire estimate is M2-like, and the tree is routed on M4
# to M7. These values (kilohm and fF per um) put the mean clock arrival of the
# gated and the ungated registers near sign-off's extraction on the routed
# database of run final-1 at SS, where the M5 layer values read 45 to 56 ps late.
set clock_wire_resistance   0.0125
set clock_wire_capacitance  0.140

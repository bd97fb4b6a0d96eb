# ==============================================================================
#  flow.sdc : implementation constraints, func with scan_en free
# ==============================================================================
source constraints/func.sdc

# ------------------------------------------------------------------------------
#  Scan enable
# ------------------------------------------------------------------------------
# scan_en is left free so the shift paths into SI get hold repair with the
# functional ones. Its own paths are static in both sign-off modes.
unset_case_analysis [get_ports scan_en]
# scan_en is a static mode pin and its timing is not judged in any mode.
set_false_path -from [get_ports scan_en]

# ------------------------------------------------------------------------------
#  SRAM hold margin
# ------------------------------------------------------------------------------
# The SRAM views are typical only, so hold into every SRAM input is repaired
# with 50 ps over the clock's own 10 ps.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input && name == clk"]
set_clock_uncertainty -hold 60 $sram_clock_pins

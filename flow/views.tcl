# ==============================================================================
#  views.tcl : hand-off views of the final database
# ==============================================================================
source [file dirname [info script]]/load.tcl

set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN)
file mkdir $views

proc add_header {path line} {
    set handle [open $path r]
    set body [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle $line
    puts -nonewline $handle $body
    close $handle
}

# One corner a session: with both loaded, the fast model would get the slow
# corner's clock-to-output and hide hold misses at the top.
read_db $build/6_final.odb
load_libs [list $corner]
source [file dirname [info script]]/rvt_libs.tcl
load_rvt_libs [list $corner]
set_parasitics_model
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
#  Parasitics and constraints
# ------------------------------------------------------------------------------
# The shift session reads the SS session's SPEF instead of extracting again.
set spef $views/${design}_$corner.spef
if {$mode eq "func"} {
    extract_routed
    write_spef $spef
} else {
    read_spef $spef
}

# The model writer counts the clock ports' driving cell into every arc, and
# set_drive 0 after read_sdc leaves a driving cell in place. The SDC is read
# with its set_driving_cell calls held back, and they are replayed for the
# written SDC once the model is out.
set held_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} { lappend ::held_drivers $args }
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# A port load set after the parasitics is timed wrongly until they are read
# again.
read_spef $spef

# ------------------------------------------------------------------------------
#  Timing model
# ------------------------------------------------------------------------------
if {$mode eq "func"} {
    set lib $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib
    add_header $lib "/* $design timing model at [string toupper $corner], func mode,\
        written by flow/views.tcl (make views) */"

    # Port budgets count from these means, so scripts/check_views.py reads them
    # beside the model.
    set handle [open $views/${design}_$corner.arrival w]
    puts $handle [format "%-10s %16s" clock mean_arrival_ps]
    foreach clock {clk ring_clk} {
        puts $handle [format "%-10s %16.2f" $clock [mean_clock_arrival $clock]]
    }
    close $handle
}

# ------------------------------------------------------------------------------
#  Constraints of the mode, abstract and netlist
# ------------------------------------------------------------------------------
foreach driver $held_drivers {
    set_driving_cell {*}$driver
}
if {$corner eq "ss"} {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}

if {$corner eq "ss" && $mode eq "func"} {
    # Whole-layer obstructions: signals use M1-M7 and the grid reaches M9, so
    # the top has no free track over the block.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    add_header $views/$design.lef "# $design abstract, written by flow/views.tcl (make views)"

    # Fillers, taps and decaps have no Liberty cell and stay out of the netlist.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $views/$design.v
}

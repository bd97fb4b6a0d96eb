# ==============================================================================
#  floorplan.tcl : die, SRAM columns, pins, taps, grid and lane slots
# ==============================================================================
source [file dirname [info script]]/load.tcl

load_lefs
load_libs
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc to_um {dbu} { return [expr {double($dbu) / $::dbu}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# ------------------------------------------------------------------------------
#  Scan flops
# ------------------------------------------------------------------------------
source [file dirname [info script]]/scan_replace.tcl

# ------------------------------------------------------------------------------
#  Core size from the scan netlist
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_target / $core_aspect)}]

# Both sides are whole multiples of core_step (8 rows, 45 M4 tracks), so the
# SRAMs flush with the top and bottom keep their pins on track. Of the grid
# sizes around the target, the one nearest the utilization and the aspect in
# relative terms is taken; rounding both sides up gave 52.7% at the freeze.
set core_area    [expr {$cell_area + $macro_area}]
set height_steps [expr {floor($core_height / $core_step)}]
set width_steps  [expr {floor($core_height * $core_aspect / $core_step)}]
set best_error 1e9
foreach up [list [expr {$height_steps - 1}] $height_steps [expr {$height_steps + 1}] [expr {$height_steps + 2}]] {
    foreach across [list [expr {$width_steps - 1}] $width_steps [expr {$width_steps + 1}] [expr {$width_steps + 2}]] {
        set height [expr {$up * $core_step}]
        set width  [expr {$across * $core_step}]
        set error  [expr {abs($core_area / ($width * $height) / $core_utilization - 1)
                          + abs($width / $height / $core_aspect - 1)}]
        if {$error < $best_error} {
            set best_error  $error
            set core_width  $width
            set core_height $height
        }
    }
}

# ------------------------------------------------------------------------------
#  SRAMs by master
# ------------------------------------------------------------------------------
proc find_srams {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    if {[llength $found] != 2} {
        error "expected two $master_name instances, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

lassign [find_srams fakeram7_256x32] lmap_mem0 lmap_mem1
lassign [find_srams fakeram_256x128] above_mem0 above_mem1
lassign [find_srams fakeram7_256x34] leaf_mem0 leaf_mem1

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
lassign [macro_size $lmap_mem0]  lmap_width  lmap_height
lassign [macro_size $above_mem0] above_width above_height
lassign [macro_size $leaf_mem0]  leaf_width  leaf_height

set column_height [expr {max($lmap_height, $leaf_height) + $above_height + 2 * $macro_halo + 2 * $row_height}]
if {$core_height < $column_height} {
    puts "floorplan: WARNING core height [format %.2f $core_height] um is under the SRAM column ([format %.2f $column_height] um); the core grows to fit"
    set core_height [snap_up $column_height $core_step]
    set core_width  [snap_up [expr {$core_height * $core_aspect}] $core_step]
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
#  SRAM columns
# ------------------------------------------------------------------------------
# Pins lie on the west edge of each SRAM in R0, so MY turns them east. Each
# bottom pair faces its pins across the channel, and each upper SRAM faces the
# core. Every SRAM is flush with the core edge.
proc put_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [to_dbu $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

put_sram $lmap_mem0  $core_lx $core_ly MY
put_sram $lmap_mem1  [expr {$core_lx + $lmap_width + $sram_channel}] $core_ly R0
put_sram $above_mem0 $core_lx [expr {$core_uy - $above_height}] MY

put_sram $leaf_mem1  [expr {$core_ux - $leaf_width}] $core_ly R0
put_sram $leaf_mem0  [expr {$core_ux - 2 * $leaf_width - $sram_channel}] $core_ly MY
put_sram $above_mem1 [expr {$core_ux - $above_width}] [expr {$core_uy - $above_height}] R0

set west_column_ux [expr {$core_lx + 2 * $lmap_width + $sram_channel}]
set east_column_lx [expr {$core_ux - 2 * $leaf_width - $sram_channel}]

# ------------------------------------------------------------------------------
#  Channel blockages
# ------------------------------------------------------------------------------
# Soft blockages keep global placement out of the channels between facing pin
# edges; hold buffers can still be legalized there.
proc soft_blockage {lx ly ux uy} {
    set blockage [odb::dbBlockage_create $::block [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]]
    $blockage setSoft
}
soft_blockage [expr {$core_lx + $lmap_width}] $core_ly \
    [expr {$core_lx + $lmap_width + $sram_channel}] [expr {$core_ly + $lmap_height + $macro_halo}]
soft_blockage [expr {$east_column_lx + $leaf_width}] $core_ly \
    [expr {$east_column_lx + $leaf_width + $sram_channel}] [expr {$core_ly + $leaf_height + $macro_halo}]

# ------------------------------------------------------------------------------
#  Rows, lane slots, pins and taps
# ------------------------------------------------------------------------------
# The slots go in between the row cut and the taps: taps then step around the
# fixed lane and north output registers, while rows that hold a placed cell
# are never cut. The north output slots follow the pins.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file dirname [info script]]/lane_slots.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/north_slots.tcl
place_endcaps -left_edge TAPCELL_ASAP7_75t_L -right_edge TAPCELL_ASAP7_75t_L
place_tapcells -master TAPCELL_ASAP7_75t_L -distance $tap_distance

# ------------------------------------------------------------------------------
#  Grid
# ------------------------------------------------------------------------------
source [file dirname [info script]]/pdn.tcl

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------
report_design_area
write_db $build/2_floorplan.odb

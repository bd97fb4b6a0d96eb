# ==============================================================================
#  synth.tcl : Yosys synthesis to ASAP7 LVT at SS
# ==============================================================================
yosys -import

set design    $::env(DESIGN)
set build     $::env(FLOW_DIR)
set platform  $::env(PLATFORM_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
set threads   $::env(THREADS)

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# Mapping uses the LVT views at SS only. The other flavours are read as black
# boxes so that kit cells instantiated in the RTL resolve whatever their suffix.
proc kit_libs {vt corner} {
    set dir $::platform/lib/NLDM
    set names [list \
        asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    set files {}
    foreach name $names { lappend files $dir/$name }
    return $files
}

set map_libs [kit_libs L SS]
set sram_libs {}
foreach ram {fakeram7_256x32 fakeram7_256x34 fakeram_256x128} {
    lappend sram_libs $platform/lib/NLDM/$ram.lib
}

foreach lib [concat [kit_libs R SS] [kit_libs SL SS]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib [concat $map_libs $sram_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins.
set dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# ------------------------------------------------------------------------------
#  Read and elaborate
# ------------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design -j $threads]
foreach dir [split [string trim [expr {[info exists ::env(RTL_INC)] ? $::env(RTL_INC) : ""}]]] {
    if {$dir ne ""} { lappend slang_args -I $dir }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ------------------------------------------------------------------------------
#  Generic synthesis
# ------------------------------------------------------------------------------
# No adder map and no abc inside synth: the speed script below maps the
# arithmetic, which met timing better at this size.
#
# The registers keep the RTL's encoding and count, so that sign-off's rtl
# check can pair each flip-flop with its RTL register: no state machine is
# recoded (-nofsm), and every register from proc carries keep, so that
# registers with equal inputs are not merged. Run signoff-3 and the rtl probe
# of this flow's previous synthesis (record rtl-probe) found the u_prep and
# u_east state machines recoded one-hot and 445 RTL registers merged away,
# and 8,993 registers differing through them.
synth -flatten -top $design -run :coarse
yosys proc
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce} \
    {t:$dffsr} {t:$dffsre} {t:$aldff} {t:$aldffe}
# The coarse part of synth, written out so that wreduce leaves the
# flip-flops alone: on the cells of pair_top and pair_port of u_prep, whose
# bits 3 and 2 take equal next states once opt_dff folds the enable in, and on
# last_step, whose bit 0 always loads 1, it cut the cells and joined or tied
# the bits despite keep (record rtl-probe, run rtl-12), which left three RTL
# registers without a partner for sign-off's rtl check.
set ff_types {t:$dff t:$adff t:$sdff t:$dffe t:$adffe t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$aldff t:$aldffe}
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
select -set flip_flops {*}$ff_types
wreduce @flip_flops %n
peepopt
opt_clean
alumacc
share
opt
memory -nomap
opt_clean
# The fine part of synth, with -keepdc on every opt: without it opt_dff
# turned last_step[0], whose next state is always 1 and whose start is not
# set, into the constant 1 once the cells were split into single bits.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check

chformal -remove
delete t:\$print

set latches [llength [split [string trim [tee -q -s result.string select -list t:\$_DLATCH* t:\$dlatch*]]]]
if {$latches > 0} {
    error "synthesis inferred $latches latches; the RTL must have none"
}

# Flops take the name of the register they hold, as the lane slots and the
# equivalence check expect.
splitnets
yosys rename -wire t:*DFF*
opt -purge -keepdc
# The keep of the generic synthesis is dropped here, after the last pass that
# merges registers, so that registers that feed nothing go with their logic:
# kept, the unused upper bits of u_west.load_seq made the worst setup path
# (-101.7 ps at global route in run clean-2).
yosys setattr -unset keep {t:$_*DFF*} {t:$_*SDFF*} {t:$_ALDFF*} {t:$_DLATCH*}
opt_clean -purge

# ------------------------------------------------------------------------------
#  Technology mapping
# ------------------------------------------------------------------------------
dfflibmap -liberty [lindex $map_libs 4] {*}$dont_use_args
opt

setundef -zero

set constr $build/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $map_libs { lappend lib_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constr -D $period_ps

splitnets
opt_clean -purge

# One tie cell per constant bit, so the scan stitch can free each scan_out
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------------------
#  Checks and output
# ------------------------------------------------------------------------------
tee -o $build/reports/synth_check.txt check
check -assert -mapped

set all_libs {}
foreach lib [concat $map_libs $sram_libs] { lappend all_libs -liberty $lib }
tee -o $build/reports/synth_stat.txt stat {*}$all_libs

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# ==============================================================================
#  scan_replace.tcl : swap DFFHQN flops for SDFH scan flops
# ==============================================================================
# SDFH has only QN, as DFFHQN, so D, CLK and QN keep their nets. SE goes to
# scan_en now and SI stays open until the stitch after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net in the netlist" }

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} continue

    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }

    set name [$inst getName]
    $inst rename "${name}__dff"
    set scan_inst [odb::dbInst_create $block $new_master $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

set unscanned 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
        puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        incr unscanned
    }
}
puts "scan: $swapped flops swapped to SDFH, $unscanned other flops left unscanned"

# ==============================================================================
#  eco_apply.tcl : the ECO's threshold swaps, applied to the routed database
# ==============================================================================
# Reads the routed database ($ROUTE_OUT.odb) afresh, swaps each cell listed
# in reports/5_3_eco_swaps.txt (flow/eco.tcl) for its twin and writes
# 5_3_eco.odb. The session of eco.tcl is not written out: its parasitic
# extraction rewrites every net's wire (run eco-2: all 141,292 routed nets
# changed their wire encoding, the final GDS then broke V1.M2.EN.2, M2.S.6,
# M3.S.6 and V1.S.3 in sign-off and lost 18 shapes), so the database that
# goes on keeps the router's wires untouched.
source [file dirname [info script]]/load.tcl

read_db $build/$::env(ROUTE_OUT).odb
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $build/reports/5_3_eco_swaps.txt]
set applied 0
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    # Names keep their backslashes: no list operations on the line
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> name from to]} {
        error "eco_apply: cannot read the line '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply: no cell $name in $::env(ROUTE_OUT).odb"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $from} {
        error "eco_apply: $name is $master, the list says $from"
    }
    set twin [$db findMaster $to]
    if {$twin eq "NULL"} {
        error "eco_apply: no master $to"
    }
    $inst swapMaster $twin
    incr applied
}
close $handle
puts "eco_apply: $applied cells swapped"
if {$applied == 0} {
    error "eco_apply: the swap list is empty"
}
write_db $build/5_3_eco.odb

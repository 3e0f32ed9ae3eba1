# Mesh trial on release-1's routed top (runs/top_eighth_pass.rst): the M9 straps of
# the mesh of commit e4c4b27 drawn on release-1's final database, for the sign-off's
# drop analysis alone. It drops the block's M9 supply pins, so its database serves no
# other check. Run from the project's root of release-1's clone:
#   openroad -exit -no_init runs/patches/mesh_eco_m9.tcl
#   python3 runs/patches/mesh_eco_m9_sources.py > signoff/floating_ffe_power.toml
#   signoff run signoff/floating_ffe.toml -D top=build/mesh_eco --only ir
# with synth.v and power_sources.toml copied from build/floating_ffe to build/mesh_eco.

read_db build/floating_ffe/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set width [expr {round(1.7 * $dbu)}]
set pitch [expr {round(5.4 * $dbu)}]
set half_pair [expr {round(2.7 * $dbu)}]
set die_x [[$block getDieArea] xMax]
set firsts [dict create]
set rows [dict create]
set keeps [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8 {}
    set starts {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M9"} { continue }
                set v8 $via
                lassign [$box getViaXY] vx vy
                set dx [expr {$vx - ([$box xMin] + [$box xMax]) / 2}]
                set dy [expr {$vy - ([$box yMin] + [$box yMax]) / 2}]
                odb::dbSBox_destroy $box
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend starts [$box xMin]
                set y0 [$box yMin]
                set y1 [$box yMax]
                set keep $swire
                odb::dbSBox_destroy $box
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend m8 [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
    dict set firsts $net_name [lindex [lsort -integer $starts] 0]
    dict set rows $net_name $m8
    dict set keeps $net_name $keep
}
# The pairs keep the old order and first strap; the second net's strap follows the
# first at 2.7 um, with 1.0 um between them.
set base [expr {min([dict get $firsts VDD], [dict get $firsts VSS])}]
set first_net [expr {[dict get $firsts VDD] == $base ? "VDD" : "VSS"}]
foreach net_name {VDD VSS} {
    set m8 [dict get $rows $net_name]
    set keep [dict get $keeps $net_name]
    set first [expr {$net_name eq $first_net ? $base : $base + $half_pair}]
    set last [expr {$die_x - $width}]
    set straps 0
    set cuts 0
    for {set x $first} {$x <= $last} {incr x $pitch} {
        odb::dbSBox_create $keep $m9 $x $y0 [expr {$x + $width}] $y1 STRIPE
        incr straps
        set cx [expr {$x + $width / 2}]
        foreach row $m8 {
            lassign $row ry0 ry1 rx0 rx1
            if {$cx < $rx0 || $cx > $rx1} { continue }
            odb::dbSBox_create $keep $v8 [expr {$cx + $dx}] [expr {($ry0 + $ry1) / 2 + $dy}] STRIPE
            incr cuts
        }
    }
    puts "$net_name: $straps M9 straps from [expr {$first / double($dbu)}] um, $cuts cut arrays"
}
write_db build/mesh_eco/final.odb

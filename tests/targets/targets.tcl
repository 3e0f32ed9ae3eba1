# Targets of one level that the sign-off command does not measure
# Usage: TARGET_ODB=X.odb [TARGET_BENCH=report.json] openroad -exit -no_init tests/targets/targets.tcl

source tests/common/checks.tcl

set tile_master farrow_tile
set sram_master fakeregfile_64x64
set odb_file $::env(TARGET_ODB)
set bench_report [expr {[info exists ::env(TARGET_BENCH)] ? $::env(TARGET_BENCH) : "build/signoff/floating_ffe/report.json"}]

if {![file isfile $odb_file]} {
    result 0 "database" "$odb_file not found"
    finish "Targets"
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]
set title "Targets of $level ($odb_file)"

# Targets of each level
if {$level eq $tile_master} {
    set target_utilization 58.0
    set utilization_band 2.0
    set signal_top_layer M5
    set supply_layers {M1 M2 M3 M4 M5}
} else {
    set target_utilization 52.0
    set utilization_band 3.0
    set signal_top_layer M7
    set supply_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set strap_layers {M8 M9}
    set channel_limit 10.0
    set west_buses {adc_data main_data}
    set east_buses {out_data out_valid err_sign err_valid apb_*}
}
set slvt_limit 32.0
set rvt_floor 30.0

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Utilization
# A tile counts every cell, taps included, over its core. The top counts its own
# cells, taps and SRAMs over its core less the tile outlines. Fill cells do not count.
set own_area 0.0
set tile_area 0.0
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master getName] eq $tile_master} {
        set tile_area [expr {$tile_area + [area_um2 $master]}]
        lappend tiles $inst
    } else {
        set own_area [expr {$own_area + [area_um2 $master]}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $tile_area}]
set utilization [expr {100.0 * $own_area / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_band}] "utilization" \
    [format "%.1f%% (%.0f um2 in %.0f um2), target %.0f%% +- %.0f" $utilization $own_area $core_area \
    $target_utilization $utilization_band]

# Channels between tiles
if {[info exists channel_limit]} {
    set spans [lsort -integer -index 0 [lmap tile $tiles {list [[$tile getBBox] xMin] [[$tile getBBox] xMax]}]]
    set widths {}
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
        lappend widths [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]
    }
    if {[llength $widths] != 7} {
        result 0 "channels" "not measured: [llength $tiles] tiles found"
    } else {
        set widest [tcl::mathfunc::max {*}$widths]
        result [expr {$widest <= $channel_limit && [tcl::mathfunc::min {*}$widths] >= 0}] "channels" \
            [format "%.2f to %.2f um between %d tiles, at most %.0f" [tcl::mathfunc::min {*}$widths] $widest \
            [llength $tiles] $channel_limit]
    }
}

# Pin sides
# Every signal pin lies on the west or east edge, so the long sides facing the
# neighbouring lanes carry none.
if {[info exists west_buses]} {
    set wrong {}
    set counts [dict create west 0 east 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        regexp {^([^\[]+)} $name -> bus
        set edge ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                }
            }
        }
        set wanted [expr {[lsearch -glob $west_buses $bus] >= 0 ? "west" : ""}]
        if {[lsearch -glob $east_buses $bus] >= 0} {
            set wanted east
        }
        if {$edge eq "" || ($wanted ne "" && $edge ne $wanted)} {
            lappend wrong "$name [expr {$edge eq "" ? "off the short edges" : "on the $edge edge"}]"
        } else {
            dict incr counts $edge
        }
    }
    result [expr {![llength $wrong]}] "pin sides" [expr {[llength $wrong] ? [lrange $wrong 0 4] \
        : "[dict get $counts west] west, [dict get $counts east] east, none on the long sides"}]
}

# Routing layers
# Once routed, the wires are measured. Before that, the signal layers are the limits
# that the flow stored in the database.
set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_names [$layer getName]
    }
}
set signal_layers [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        dict set signal_layers [[$decoder getLayer] getName] 1
    }
}
set signal_layers [dict keys $signal_layers]
set supply_found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_found [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_found [lsort -unique $supply_found]
if {[llength $signal_layers]} {
    set highest [lindex $layer_names [tcl::mathfunc::max {*}[lmap layer [lsort -unique $signal_layers] {lsearch $layer_names $layer}]]]
    set signal_detail "signal wires up to $highest"
} else {
    set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set signal_detail "no signal wires yet, routing limit $highest"
}
set signal_ok [expr {[lsearch $layer_names $highest] <= [lsearch $layer_names $signal_top_layer]}]
set supply_ok [llength $supply_found]
foreach layer $supply_found {
    if {$layer ni $supply_layers} {
        set supply_ok 0
    }
}
if {[info exists strap_layers]} {
    foreach layer $strap_layers {
        if {$layer ni $supply_found} {
            set supply_ok 0
        }
    }
}
result [expr {$signal_ok && $supply_ok}] "routing layers" \
    "$signal_detail (at most $signal_top_layer), supply wiring on [join $supply_found {, }]"

# Vt shares
# Cells are counted without taps, SRAMs and tiles.
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
        continue
    }
    dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    result 0 "Vt shares" "not measured: no kit cells"
} else {
    set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
    set rvt [expr {100.0 * [dict get $counts R] / $cells}]
    result [expr {$slvt <= $slvt_limit}] "SLVT share" [format "%.1f%% of %d cells, at most %.0f%%" $slvt $cells $slvt_limit]
    result [expr {$rvt >= $rvt_floor}] "RVT share" [format "%.1f%% of %d cells, at least %.0f%%" $rvt $cells $rvt_floor]
}

# Leakage at TT
# The level's own cells and SRAMs, at the kit's typical corner. A tile's leakage
# counts in its own run, so the top leaves its instances out.
suppress_message STA 1212
suppress_message STA 1111
read_kit_corner TT
read_liberty $platform_dir/lib/NLDM/$sram_master.lib
set unmodelled 0
set sram_leakage 0.0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master eq $tile_master || [string match TAPCELL* $master]} {
        continue
    }
    if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
        incr unmodelled
    } elseif {$master eq $sram_master} {
        set sram_leakage [expr {$sram_leakage + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2] * 1e6}]
    }
}
set leakage [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e6}]
set detail [format "%.1f uW" $leakage]
if {$sram_leakage > 0} {
    # The SRAM's Liberty is a typical-only abstract, so its share is an estimate.
    append detail [format ", of which SRAMs %.1f uW (estimate) and cells %.1f uW" $sram_leakage [expr {$leakage - $sram_leakage}]]
}
if {$unmodelled} {
    append detail ", $unmodelled cells without Liberty"
}
result [expr {!$unmodelled && $leakage > 0}] "TT leakage" $detail

# Latency
# The bench prints no latency, so both figures are read from the vectors that it
# checks, with its verdict beside them.
if {$level ne $tile_master} {
    source tests/targets/latency.tcl
    latency_results $latency_isolated $bench_report
}

finish $title

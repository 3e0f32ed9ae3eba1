# floating_ffe global route with placed tile abstracts: M6 use over the tiles,
# congestion, timing and pictures

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/backend.tcl

read_db $build_dir/cts.odb
read_top_liberty
set ::clock_tree_built 1
read_sdc flow/top/func.sdc
set_asap7_parasitics
set_asap7_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [$inst getName] [[$inst getBBox] xMin] [$inst getBBox]]
    }
}
set tiles [lsort -integer -index 1 $tiles]

# Capacity
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

file mkdir $report_dir
# The route is judged here rather than forced: overflow that ten rounds of rip-up do
# not clear is reported with its map instead of being worked on for hours.
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $report_dir/congestion.rpt -verbose
write_guides $build_dir/global_route.guide
write_db $build_dir/global_route.odb

# M6 across the tiles
# At the middle of each tile we count the nets whose M6 route crosses it over the
# tile, against the M6 tracks over the tile, the tracks under the M8 supply rows
# (whose via stacks stop M6 at every strap of the tile) and what the adjustment
# leaves of the rest. Nets that cross in the bands along the tiles are counted apart.
proc guide_crossings {file layer cuts low high} {
    set crossings [lrepeat [llength $cuts] 0]
    set channel [open $file]
    set net ""
    set counted {}
    while {[gets $channel line] >= 0} {
        set words [split [string trim $line]]
        if {[llength $words] == 1 && $line ni {( )}} {
            set net $line
            set counted {}
            continue
        }
        if {[llength $words] != 5 || [lindex $words 4] ne $layer} {
            continue
        }
        lassign $words x1 y1 x2 y2
        if {$y2 <= $low || $y1 >= $high} {
            continue
        }
        for {set index 0} {$index < [llength $cuts]} {incr index} {
            set cut [lindex $cuts $index]
            if {$x1 < $cut && $cut < $x2 && $index ni $counted} {
                lset crossings $index [expr {[lindex $crossings $index] + 1}]
                lappend counted $index
            }
        }
    }
    close $channel
    return $crossings
}

proc supply_rows {layer tile} {
    set rows {}
    foreach name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                    && [$box xMin] <= [$tile xMin] && [$box xMax] >= [$tile xMax]
                    && [$box yMin] < [$tile yMax] && [$box yMax] > [$tile yMin]} {
                    lappend rows [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $rows
}

set m6_pitch 0.064
set cuts {}
foreach tile $tiles {
    set box [lindex $tile 2]
    lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tile_box [lindex $tiles 0 2]
set die [$block getDieArea]
set crossings [guide_crossings $build_dir/global_route.guide M6 $cuts [$tile_box yMin] [$tile_box yMax]]
set m7_crossings [guide_crossings $build_dir/global_route.guide M7 $cuts [$tile_box yMin] [$tile_box yMax]]
set band_crossings {}
foreach layer {M2 M4 M6} {
    set south [guide_crossings $build_dir/global_route.guide $layer $cuts [$die yMin] [$tile_box yMin]]
    set north [guide_crossings $build_dir/global_route.guide $layer $cuts [$tile_box yMax] [$die yMax]]
    lappend band_crossings "$layer [lmap a $south b $north {expr {$a + $b}}]"
}

set lines [list [format "%-10s %8s %8s %8s %8s %8s %7s" tile "M6 nets" tracks "under M8" free usable "use"]]
foreach tile $tiles count $crossings {
    set box [lindex $tile 2]
    set tracks [expr {int([microns [$box getDY]] / $m6_pitch)}]
    set blocked 0
    foreach row [supply_rows M8 $box] {
        lassign $row low high
        incr blocked [expr {int(ceil(([microns $high] - [microns $low]) / $m6_pitch)) + 1}]
    }
    set free [expr {$tracks - $blocked}]
    set usable [expr {int($free * (1 - $routing_adjustment))}]
    lappend lines [format "%-10s %8d %8d %8d %8d %8d %6.1f%%" [lindex $tile 0] $count $tracks $blocked $free \
        $usable [expr {100.0 * $count / $usable}]]
}
lappend lines "M7 nets crossing the middle of each tile: $m7_crossings"
lappend lines "Nets crossing the middle of each tile in the bands, by layer: [join $band_crossings {; }]"
set report [open $report_dir/m6_tiles.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Timing
estimate_parasitics -global_routing
set summary {}
foreach {label side corner} {"Setup WNS" max slow "Setup TNS" max slow "Hold WNS" min fast} {
    if {$label eq "Setup TNS"} {
        set value [sta::total_negative_slack -$side -corner $corner]
    } else {
        set value [sta::worst_slack -$side -corner $corner]
    }
    lappend summary [format "%s (%s, ps): %.1f" $label $corner $value]
}
puts [join $summary \n]
set report [open $report_dir/global_route.rpt w]
puts $report [join $summary \n]
close $report
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_dir/global_route.rpt

# Pictures
# Taken only when the stage runs with the GUI (offscreen).
if {[gui::enabled]} {
    set die [$block getDieArea]
    set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    save_image -area $area -width 3000 $report_dir/layout.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 3000 $report_dir/congestion.png
    save_image -area $area -width 1600 $report_dir/congestion_small.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

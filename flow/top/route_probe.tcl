# floating_ffe global route probe on the placed top, before the clock tree, to judge
# a floorplan or placement change by its overflow and congestion map

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/backend.tcl

read_db $build_dir/placed.odb
read_top_liberty
read_sdc flow/top/func.sdc
set_asap7_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
puts "M6 lowered again outside the tiles in [set_routing_capacity] regions"

# Three rounds of rip-up are enough to tell a floorplan that routes from one that
# does not. The clock nets route as signals here, without the tree.
set probe_dir $build_dir/probe
file mkdir $probe_dir
global_route -congestion_iterations 3 -allow_congestion \
    -congestion_report_file $probe_dir/congestion.rpt -verbose

write_guides $probe_dir/probe.guide
report_tile_crossings $probe_dir/probe.guide $probe_dir/m6_tiles.rpt

# Overflow by region
# Each entry of the congestion report gives its direction, then its usage and its
# box. The die is cut into the west end, the tile strip and the east end, and the
# strip into the bands and the rows of the tiles. An entry that does not read so
# stops the probe.
set counts [dict create]
set entries 0
set direction ""
set overflow ""
set channel [open $probe_dir/congestion.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (Horizontal|Vertical) congestion} $line -> direction]} {
        incr entries
        set overflow ""
    } elseif {[regexp {comment: capacity:([0-9]+) usage:([0-9]+) overflow:([0-9]+)} $line -> capacity usage overflow]} {
    } elseif {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\) - \(\s*([0-9.]+),\s*([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        if {$direction eq "" || $overflow eq ""} {
            error "Congestion entry without direction or usage before: $line"
        }
        set region [region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        dict incr counts "$region [string tolower $direction]" $overflow
        set direction ""
    } elseif {[string trim $line] ne "" && ![string match *srcs:* $line]} {
        error "Unread line in the congestion report: $line"
    }
}
close $channel
set lines [list "Congested edges in the report: $entries"]
foreach key [lsort [dict keys $counts]] {
    lappend lines "Overflow $key: [dict get $counts $key]"
}
set report [open $probe_dir/overflow.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Pictures
if {[gui::enabled]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    # M1 to M5 are blocked over the tiles, so the map is taken on M6 alone.
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Layer M6
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 3000 $probe_dir/congestion_m6.png
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

# farrow_tile timing ECO on the routed database

source flow/tile/settings.tcl
source flow/common/asap7.tcl
source flow/tile/backend.tcl
source flow/common/route_retry.tcl

read_db $build_dir/routed.odb
read_asap7_liberty
read_tile_constraints
set_asap7_parasitics
set_asap7_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
file mkdir $report_dir

# Extracted parasitics of the routed tile, one file for both corners
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/routed.spef
}
set before [slack_summary]

# Cells as routed
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# The repair aims a few ps above zero, since each route moves the slack a little.
# Only new and resized cells may move in legalization: every cell as routed is
# locked around it.
set eco_setup_margin 3
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift mode
# scan_en switches in shift mode and reaches every scan flop's SE, where the
# functional constraints hold it at 0. Its hold paths are repaired under the shift
# constraints, and the functional ones are then read again.
unset_case_analysis [get_ports scan_en]
read_sdc flow/tile/shift.sdc
repair_timing -hold -hold_margin $hold_margin
read_tile_constraints

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# Nets to route again
# Every net on a new, resized or moved cell loses its wires, so the router takes
# it afresh from the incremental global route.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Route
set access_nets [route_with_access_retries [list detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1]]
foreach net $access_nets {
    dict set touched [$net getName] $net
}
set markers [drt::detailed_route_num_drvs]
write_db $build_dir/eco.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}
write_stage_report eco [concat [list "Before the ECO:"] $before \
    [list "Nets routed again [dict size $touched], of which [llength $access_nets] for pins without access, router violations $markers"] [clock_summary]]

if {$markers > 0} {
    error "The ECO's detailed route left $markers violations"
}

# floating_ffe repair on global-route parasitics and detailed route

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/backend.tcl
source flow/top/clock_balance.tcl

read_db $build_dir/global_route.odb
read_top_liberty
read_top_constraints
set_asap7_parasitics
set_asap7_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Capacity
# As in the global route
puts "M6 lowered again outside the tiles in [set_routing_capacity] regions"

# Repair on routed parasitics
# Electrical repair stays with placement, whose channels are sized for its repeaters.
# Each repair here moves or adds cells, so the whole design is routed globally again
# before detailed routing. The incremental route on the stored guides stopped on an
# edge count that had run below zero (GRT-0228, usage 65535, in top-10).
estimate_parasitics -global_routing
set before_balance [concat [skew_summary slow] [skew_summary fast]]
set balance_report [rebalance_clock]
estimate_parasitics -global_routing
set before_repair [slack_summary]
# Its last greedy pass reroutes after every move, which ran for over 20 minutes at
# this size in top-10 after the main passes had ended, so it is left out.
if {![info exists ::env(SKIP_SETUP_REPAIR)]} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
set hold_cells_after_repair [hold_cell_summary]
puts "Cells moved off the tiles: [move_off_tiles]"
# Hold repair puts its buffers on the input ports' registers, in the east end, which
# stands at 68.5% after placement: in top-13 nine of the LMS engine's flops then
# found no site within the legalizer's default reach of 500 sites and 100 rows
# (DPL-0036). If that happens, legalization runs again with a reach of 200 um
# across and 60 um up and down, into the bands along tile 7.
if {[catch {detailed_placement} message]} {
    puts "Legalization failed within the default reach ($message); it runs again with 200 um by 60 um"
    detailed_placement -max_displacement {200 60}
}
check_placement -verbose
global_connect
global_route -congestion_iterations 3 -allow_congestion \
    -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
set after_repair [slack_summary]

# Route
# Signals stay on M2 to M7, under the supply mesh on M8 and M9, as the routing
# layers set above say.
# DETAIL_ROUTE_ITERATIONS on make's command line stops the router after that many
# rounds, for a first pass that wants the map of its violations in time.
set route_limit [expr {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] ? [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)] : {}}]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_limit
set markers [drt::detailed_route_num_drvs]

# Result
set unrouted [unrouted_nets]
set dirty [expr {$markers > 0 || [llength $unrouted]}]
set allowed [route_allowed]
set routed [expr {$dirty && !$allowed ? "routed_with_violations" : "routed"}]
write_db $build_dir/$routed.odb

# Timing on extracted parasitics
write_extracted $routed
write_stage_report detail_route [concat \
    [list "Router violations $markers, unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"] \
    [list "Kept as routed despite violations: [expr {$dirty ? "yes" : "no"}]"] \
    [list "Clock before the rebalance, on global-route parasitics:"] $before_balance \
    $balance_report [group_summary] $hold_cells_after_repair \
    [list "Before repair on global-route parasitics:"] $before_repair \
    [list "After repair, on global-route parasitics:"] $after_repair \
    [sram_hold_summary] [skew_summary slow] [skew_summary fast]]

if {$dirty && !$allowed} {
    error "Detailed route left $markers violations and [llength $unrouted] unrouted nets"
}
if {$dirty} {
    puts "ROUTE NOT CLEAN: $markers violations and [llength $unrouted] unrouted nets are kept in routed.odb"
}

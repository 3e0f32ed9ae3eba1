# floating_ffe timing ECO on the routed database

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/backend.tcl
source flow/common/route_retry.tcl

set start_time [clock seconds]
read_db $build_dir/routed.odb
read_top_liberty

# Extracted parasitics of the routed top, one file for both corners
# They are read ahead of the constraints, as the sign-off reads them: the port
# budgets count from the register nearest the mean clock arrival, which is picked
# on the parasitics at hand. With the constraints read first, top-17 showed 670
# hold misses against the sign-off's 680.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/routed.spef
}
read_top_constraints
set_asap7_parasitics
set_asap7_dont_use

# Parasitics of new and changed nets
# Repair on extracted parasitics alone sees a new net as one without wire, so a
# delay cell driving a long route looks free: in a first test a hold cell put at a
# tile's output drove 44 fF at 784 ps of slew, on a path that missed setup by 1.8 ns
# once routed. With placement as the source of estimates, every net keeps its
# extracted parasitics until a repair makes or changes it, and is then estimated.
est::set_parasitics_src placement

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Capacity
# As in the global route
puts "M6 lowered again outside the tiles in [set_routing_capacity] regions"

proc violation_summary {} {
    return [list [format "Failing endpoints: setup %d, hold %d; pins over the slew limit %d, over the capacitance limit %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]]
}

set before [concat [slack_summary] [violation_summary]]
puts [join $before \n]

# Cells as routed
# Master, location, orientation and the net of each pin
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}

# Repair
# Each repair's count of new cells goes to the report.
set added {}
proc count_added {label previous} {
    global added block
    set count [expr {[llength [$block getInsts]] - $previous}]
    lappend added "$label $count"
    puts "ECO: $label added $count cells"
}

global_route -start_incremental

# Slew and capacitance on the routed parasitics
# repair_design passes over nets held constant by case analysis, so scan_en and
# test_mode are freed while it runs, as after placement.
set previous [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
count_added "electrical repair" $previous

# The setup repair's incremental global route stopped once on a pin that its routing
# did not reach (GRT-0703, top-48d). The session's database is then part-way through
# the repair, so the stage starts again in a new session from the routed database
# without the setup repair, and its report says why.
if {[info exists ::env(ECO_SETUP_REPAIR_STOPPED)]} {
    lappend added "setup repair left out after it stopped on $::env(ECO_SETUP_REPAIR_STOPPED)"
} elseif {![info exists ::env(SKIP_SETUP_REPAIR)]} {
    set previous [llength [$block getInsts]]
    if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp} message]} {
        puts "ECO: setup repair stopped on $message; the stage runs again without it"
        set ::env(ECO_SETUP_REPAIR_STOPPED) $message
        exec openroad -exit -no_init -threads [ord::thread_count] flow/top/eco.tcl >@ stdout 2>@ stderr
        exit
    }
    count_added "setup repair" $previous
}

allow_hold_cells
set previous [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
count_added "hold repair in function" $previous
set function_hold [slack_summary]

# Shift mode
# shift.sdc holds scan_en, test_mode and both resets at 1. With every clock gate held
# open, OpenSTA passes no clock edge through the gates, so the gated registers go
# untimed, and the port budgets then count from the mean arrival of the other
# registers, 19 ps earlier at FF on top-17: 279 input paths missed hold by up to
# 25.7 ps in this mode alone. The gated registers' chain links, the hops into the
# tiles among them, are timed for hold in function alone, which repaired them above.
# The ports keep their functional budgets in shift and were repaired above, so their
# hold is cut for this repair, where delay on them would cost setup in function.
# The setup cut on the tiles' scan inputs in function is taken away here. Taking it
# away also takes the function's own hold cut from the reset ports, which reading
# the function constraints back restores.
unset_case_analysis [get_ports {scan_en test_mode}]
set tile_scan_inputs [get_pins {u_tile*/scan_in[*]}]
unset_path_exceptions -setup -through $tile_scan_inputs
read_sdc flow/top/shift.sdc
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
set previous [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
count_added "hold repair in shift" $previous
set shift_hold [slack_summary]
unset_path_exceptions -hold -from [all_inputs -no_clocks]
unset_path_exceptions -hold -to [all_outputs]
unset_case_analysis [get_ports {scan_en test_mode rst_n presetn}]
read_top_constraints
puts [join [concat [list "Function after its hold repair:"] $function_hold \
    [list "Shift after its hold repair:"] $shift_hold [list "Function again:"] [slack_summary]] \n]

# Legalization
# Only new and resized cells may move: every other cell as routed is locked around
# it. Hold repair puts its cells near the east end's input registers, which found
# no site within the default reach in top-13 (DPL-0036), so a second pass reaches
# 200 um across and 60 um up and down.
proc legalize_new_cells {} {
    global block routed_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
            && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[catch {detailed_placement} message]} {
        puts "Legalization failed within the default reach ($message); it runs again with 200 um by 60 um"
        detailed_placement -max_displacement {200 60}
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

puts "Cells moved off the tiles: [move_off_tiles]"
legalize_new_cells

# Hold endpoints left by the repair
# repair_timing -hold leaves a few endpoints in every round (RSZ-0064). Each gets a
# delay cell right at its pin, the smallest that meets the hold margin, kept only if
# setup at the pin stays met or no worse than before. insert_buffer legalizes its
# cell, which needs the placement above in this session.
set hold_left {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    lappend hold_left [get_full_name $pin]
}
set hold_left [lsort -unique $hold_left]
set mended 0
set unmended {}
foreach name $hold_left {
    set pin [get_pins $name]
    set setup_before [get_property $pin slack_max]
    set setup_floor [expr {min(0.0, $setup_before)}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set cell ""
    foreach master $hold_cells {
        if {$cell eq ""} {
            set cell [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell $master \
                -location $location -buffer_name hold_eco_$mended -net_name hold_eco_net_$mended]]
        } else {
            replace_cell [$cell getName] $master
        }
        if {[get_property $pin slack_max] < $setup_floor} {
            if {$master eq [lindex $hold_cells 0]} {
                remove_buffers [get_cells [$cell getName]]
                set cell ""
            } else {
                replace_cell [$cell getName] $previous_master
            }
            break
        }
        set previous_master $master
        if {[get_property $pin slack_min] >= $hold_margin} {
            break
        }
    }
    if {$cell eq "" || [get_property $pin slack_min] < 0} {
        lappend unmended $name
    }
    if {$cell ne ""} {
        incr mended
    }
}
lappend added "delay cells at the pins left by hold repair $mended"
puts "ECO: [llength $hold_left] hold endpoints left by repair, $mended delay cells added, [llength $unmended] still failing"
if {$mended} {
    puts "Cells moved off the tiles: [move_off_tiles]"
    legalize_new_cells
}
check_placement -verbose
global_connect
set after_repair [concat [slack_summary] [violation_summary] [hold_cell_summary]]

# Nets to route again
# Every net on a new, resized or moved cell loses its wires, and so does every net
# that a pin of a cell in place was moved off or onto, so the router takes them
# afresh from the incremental global route. The other nets of a cell in place keep
# theirs: a register behind a new hold cell keeps its clock and scan enable wiring.
set touched [dict create]
proc touch {net_names} {
    global block touched
    foreach name $net_names {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $name $net
        }
    }
}
set present [dict create]
set changes [dict create new 0 changed 0 rewired 0 removed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set now [cell_state $inst]
    if {![dict exists $routed_cells $name]} {
        dict incr changes new
        touch [lindex $now 3]
        continue
    }
    set was [dict get $routed_cells $name]
    if {$was eq $now} {
        continue
    }
    if {[lrange $was 0 2] ne [lrange $now 0 2]} {
        dict incr changes changed
        touch [concat [lindex $was 3] [lindex $now 3]]
        continue
    }
    dict incr changes rewired
    foreach old_net [lindex $was 3] new_net [lindex $now 3] {
        if {$old_net ne $new_net} {
            touch [list $old_net $new_net]
        }
    }
}
dict for {name was} $routed_cells {
    if {![dict exists $present $name]} {
        dict incr changes removed
        touch [lindex $was 3]
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: cells new [dict get $changes new], resized or moved [dict get $changes changed], rewired in place [dict get $changes rewired], removed [dict get $changes removed]; [dict size $touched] nets to route again"
# The top's global route ends with overflow (4,613 edges in top-17). The incremental
# route's default 50 rounds on it were still running after half an hour, so it stops
# after three rounds and keeps the overflow, as the global route before detailed
# routing does.
global_route -end_incremental -congestion_iterations 3 -allow_congestion \
    -congestion_report_file $report_dir/congestion_eco.rpt

# Route
# DETAIL_ROUTE_ITERATIONS=N on make's command line ends the router with round N,
# counting from 0, as in the detailed route stage. On top-17 the router stopped on a
# pin without access at the end of round 0, on the scan enable of an LMS register,
# and the second pass (pin access and round 0 again, about 40 minutes on three
# threads) started from the first pass's wiring.
set route_limit [expr {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] ? [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)] : {}}]
set access_nets [route_with_access_retries [list detailed_route -output_drc $report_dir/eco_drc.rpt \
    -drc_report_iter_step 1 -verbose 1 {*}$route_limit]]
foreach net $access_nets {
    dict set touched [$net getName] $net
}
set markers [drt::detailed_route_num_drvs]

# Result
set unrouted [unrouted_nets]
set dirty [expr {$markers > 0 || [llength $unrouted]}]
set allowed [route_allowed]
set routed [expr {$dirty && !$allowed ? "eco_with_violations" : "eco"}]
write_db $build_dir/$routed.odb

# Timing on extracted parasitics
# The constraints are read again on the new parasitics, as at the start.
write_extracted $routed
read_top_constraints
write_stage_report eco [concat [violation_summary] \
    [list "Router violations $markers, unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"] \
    [list "Kept as routed despite violations: [expr {$dirty ? "yes" : "no"}]"] \
    [list "Nets routed again [dict size $touched], of which [llength $access_nets] for pins without access"] \
    [list "Cells added: [join $added {, }]"] [list "Hold endpoints still failing after the delay cells: [llength $unmended]"] \
    [list "Before the ECO, on routed parasitics:"] $before \
    [list "After repair and legalization, before routing:"] $after_repair \
    [sram_hold_summary] [list "Run time [expr {[clock seconds] - $start_time}] s"]]

if {$dirty && !$allowed} {
    error "The ECO's detailed route left $markers violations and [llength $unrouted] unrouted nets"
}
if {$dirty} {
    puts "ROUTE NOT CLEAN: $markers violations and [llength $unrouted] unrouted nets are kept in eco.odb"
}

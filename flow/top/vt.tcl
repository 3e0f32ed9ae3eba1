# floating_ffe Vt recovery on the closed top

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/backend.tcl
source flow/common/vt.tcl

set start_time [clock seconds]
read_db $build_dir/closed.odb
read_top_liberty
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/closed_$corner.spef
}
read_top_constraints
file mkdir $report_dir

# Fill
# A gap takes the filler of its neighbours' Vt, so the fill is taken out here and
# placed again by the finish stage.
remove_fillers

# Margins
set vt_setup_margin 3
set vt_hold_margin $hold_margin

# Modes
# The function's cuts of the scan paths are taken out before the shift constraints
# are read over them, and the function's constraints put them back.
proc read_shift_constraints {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_path_exceptions -setup -through [get_pins {u_tile*/scan_in[*]}]
    unset_path_exceptions -setup -to [get_pins -hierarchical */SI]
    unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
    read_sdc flow/top/shift.sdc
}

proc read_function_constraints {} {
    unset_case_analysis [get_ports {scan_en test_mode rst_n presetn}]
    read_top_constraints
}

# Endpoints under a limit (ps), each with its worst slack over both corners
proc endpoints_under {min_max limit} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit] {
        set endpoint [get_property $path_end endpoint]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

# Pins over a limit, with their slews
proc electrical_violators {check} {
    set pins [dict create]
    foreach pin [violating_pins $check] {
        dict set pins [get_full_name $pin] [get_property $pin slew_max]
    }
    return $pins
}

# Worst path of the loaded mode at one corner
# The worst slack that OpenSTA keeps up to date went wrong after cells were replaced
# on the tile, so worst slacks come from path searches.
proc worst_slack {min_max corner} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$path_end slack] < $worst} {
            set worst [$path_end slack]
        }
    }
    return [picoseconds $worst]
}

proc mode_state {} {
    return [dict create \
        setup [endpoints_under max $::vt_setup_margin] \
        hold [endpoints_under min $::vt_hold_margin] \
        slews [electrical_violators -max_slew] \
        caps [electrical_violators -max_capacitance]]
}

proc mode_line {mode} {
    set failing_setup [dict size [endpoints_under max 0]]
    set failing_hold [dict size [endpoints_under min 0]]
    return [format "%s: setup %s ps at slow, %s ps at fast, %d endpoints failing; hold %s ps at slow, %s ps at fast, %d failing; slew violations %d, capacitance violations %d" \
        $mode [worst_slack max slow] [worst_slack max fast] $failing_setup [worst_slack min slow] \
        [worst_slack min fast] $failing_hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set before [dict create func [mode_state]]
set before_lines [list [mode_line func]]
read_shift_constraints
dict set before shift [mode_state]
lappend before_lines [mode_line shift]
read_function_constraints
set before_lines [concat [cell_summary] $before_lines]
puts [join $before_lines \n]

# Endpoint floors
# Every endpoint keeps the margin, or its slack before the swaps where that is
# lower. The closed top misses setup and hold, so its failing endpoints may get no
# worse, and only cells off them can be swapped.
proc endpoints_below_floor {mode min_max} {
    global before vt_setup_margin vt_hold_margin
    set margin [expr {$min_max eq "max" ? $vt_setup_margin : $vt_hold_margin}]
    set recorded [dict get $before $mode [expr {$min_max eq "max" ? "setup" : "hold"}]]
    set below {}
    dict for {endpoint slack} [endpoints_under $min_max $margin] {
        set floor $margin
        if {[dict exists $recorded $endpoint]} {
            set floor [dict get $recorded $endpoint]
        }
        if {$slack < $floor - 0.001} {
            lappend below $endpoint
        }
    }
    return $below
}

# Swaps
# Shift mode is judged after the swaps.
set original [vt_candidates]
vt_watch_pins $vt_hold_margin
puts "Candidates [dict size $original], hold drivers watched [dict size $driver_floor]"
set swap_lines [swap_by_slack $vt_setup_margin]

# Electrical repair
# A slower slew into a cell makes its own output a little slower, which the swap's
# check does not see, and along a chain of repeaters the change reaches several
# stages on. The closed top has slew violations of its own. A pin over a limit that
# it met before, or whose slew rose above its slew before, gets back the original Vt
# of the nearest changed cell on each path back to it, up to 20 stages and no
# further than a register or macro. Where there is none, the changed loads of the
# nets on those paths are taken back: on release-1's net _37765_ (45 loads, 490 ps
# before) the slew rose with nothing changed behind it.
proc new_violations {mode check} {
    set recorded [dict get $::before $mode $check]
    set pins {}
    dict for {name slew} [electrical_violators [dict get {slews -max_slew caps -max_capacitance} $check]] {
        if {![dict exists $recorded $name] || ($check eq "slews" && $slew > [dict get $recorded $name] + 0.001)} {
            lappend pins [get_pins $name]
        }
    }
    return $pins
}

proc repair_electrical {mode} {
    set reverted 0
    foreach check {slews caps} {
        while {[llength [set pins [new_violations $mode $check]]]} {
            set count 0
            foreach pin $pins {
                foreach cell [changed_behind $pin] {
                    incr count [take_back $cell]
                }
            }
            if {!$count} {
                error "Vt recovery: $mode has [llength $pins] new $check violations with no changed cell behind or beside them: [lmap pin [lrange $pins 0 9] {get_full_name $pin}]"
            }
            incr reverted $count
        }
    }
    return $reverted
}

# Timing repair
# Every endpoint under its floor has its worst path repaired, until none is left.
# Reverting speeds paths up, so setup repairs can cost hold in the other mode, and
# both modes are judged until neither changes.
proc repair_timing_mode {mode} {
    set counts {}
    foreach min_max {max min} {
        set reverted 0
        while {[llength [set endpoints [endpoints_below_floor $mode $min_max]]]} {
            set count 0
            foreach endpoint $endpoints {
                foreach path_end [find_timing_paths -path_delay $min_max -to $endpoint -group_path_count 1] {
                    incr count [revert_path $path_end $min_max]
                }
            }
            if {!$count} {
                error "Vt recovery: [llength $endpoints] $mode endpoints under their $min_max floor have no changed cell in their fan-in: [lmap endpoint [lrange $endpoints 0 9] {get_full_name $endpoint}]"
            }
            incr reverted $count
        }
        lappend counts $reverted
    }
    return $counts
}

# Timing is brought fully up to date before the judgement, which then works on
# incremental updates again.
sta::find_timing_cmd 1
set repair_lines {}
for {set round 1} {$round <= 5} {incr round} {
    set func_electrical [repair_electrical func]
    lassign [repair_timing_mode func] func_setup func_hold
    read_shift_constraints
    set shift_electrical [repair_electrical shift]
    lassign [repair_timing_mode shift] shift_setup shift_hold
    read_function_constraints
    lappend repair_lines "Repair round $round: cells taken back for slew or capacitance $func_electrical in func and $shift_electrical in shift, for setup $func_setup and $shift_setup, for hold $func_hold and $shift_hold"
    puts [lindex $repair_lines end]
    if {!($shift_electrical || $shift_setup || $shift_hold)} {
        break
    }
}
if {$shift_electrical || $shift_setup || $shift_hold} {
    error "Vt recovery: repairs in shift mode still changing after $round rounds"
}

# Result
# The judgement is repeated on a full update, and any endpoint or pin that is still
# worse than before stops the stage.
sta::find_timing_cmd 1
set after_lines [list [mode_line func]]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        read_shift_constraints
        lappend after_lines [mode_line shift]
    }
    foreach min_max {max min} {
        set below [endpoints_below_floor $mode $min_max]
        if {[llength $below]} {
            error "Vt recovery: $mode has [llength $below] endpoints under their floor: [lmap endpoint [lrange $below 0 9] {get_full_name $endpoint}]"
        }
    }
    foreach check {slews caps} {
        set pins [new_violations $mode $check]
        if {[llength $pins]} {
            error "Vt recovery: $mode has [llength $pins] new $check violations: [lmap pin [lrange $pins 0 9] {get_full_name $pin}]"
        }
    }
}
read_function_constraints

set swapped [write_vt_swaps $report_dir/vt_swaps.txt]
write_db $build_dir/vt.odb
sta::find_timing_cmd 1
write_stage_report vt [concat [list "Before the Vt recovery:"] $before_lines $swap_lines $repair_lines \
    [list "Cells swapped $swapped"] $after_lines [list "Run time [expr {[clock seconds] - $start_time}] s"]]

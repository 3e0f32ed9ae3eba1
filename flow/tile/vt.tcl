# farrow_tile Vt recovery on the closed tile

source flow/tile/settings.tcl
source flow/common/asap7.tcl
source flow/tile/backend.tcl
source flow/common/vt.tcl

read_db $build_dir/closed.odb
read_asap7_liberty
read_tile_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/closed_$corner.spef
}
file mkdir $report_dir

# Fill
# A gap takes the filler of its neighbours' Vt, so the fill is taken out here and
# placed again by the finish stage.
remove_fillers

# Margins
# Setup keeps a few ps, as in the timing ECO. Hold keeps the margin that the top's
# flat timing needs (backend.tcl).
set vt_setup_margin 3
set vt_hold_margin $hold_margin

# Modes
proc read_shift_constraints {} {
    unset_case_analysis [get_ports scan_en]
    read_sdc flow/tile/shift.sdc
}

# Worst path of the loaded mode over both corners
# The worst slack that OpenSTA keeps up to date went wrong after cells were replaced
# (-1080 ps against 4.3 ps from the paths), so worst slacks come from path searches.
proc worst_path {min_max} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc mode_slacks {} {
    return [list [picoseconds [[worst_path max] slack]] [picoseconds [[worst_path min] slack]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc mode_line {mode slacks} {
    lassign $slacks setup hold slews caps
    return "$mode: setup $setup ps, hold $hold ps (worst of slow and fast), slew violations $slews, capacitance violations $caps"
}

set before_func [mode_slacks]
read_shift_constraints
set before_shift [mode_slacks]
read_tile_constraints
set before [concat [cell_summary] [list [mode_line func $before_func] [mode_line shift $before_shift]]]
puts [join $before \n]

# A mode's floors are the margins, or its slack before the swaps where that is lower.
foreach mode {func shift} {
    lassign [set before_$mode] setup hold
    dict set setup_floor $mode [expr {min($vt_setup_margin, $setup)}]
    dict set hold_floor $mode [expr {min($vt_hold_margin, $hold)}]
}

# Swaps
set original [vt_candidates]
vt_watch_pins [dict get $hold_floor func]

# Shift mode is judged after the swaps.
set swap_lines [swap_by_slack [dict get $setup_floor func]]

# Slew repair
# A slower slew into a cell makes its own output a little slower, which the swap's
# check does not see. A pin over the limit gets back the original Vt of its driver, or
# else of the changed drivers one stage before it.
set slews_before [lindex $before_func 2]
set slew_reverted 0
while {[sta::max_slew_violation_count] > $slews_before} {
    set count 0
    foreach pin [violating_pins -max_slew] {
        foreach driver [drivers_of $pin] {
            if {![take_back $driver]} {
                foreach earlier [drivers_of [get_pins -of_objects $driver -filter "direction == input"]] {
                    incr count [take_back $earlier]
                }
            } else {
                incr count
            }
        }
    }
    if {!$count} {
        error "Vt recovery: [sta::max_slew_violation_count] slew violations with no swapped driver to take back"
    }
    incr slew_reverted $count
}
set slew_line "Slew repair: $slew_reverted cells taken back"
puts $slew_line

# Repair
# The worst path of each mode is repaired until it keeps the mode's floor. Reverting
# speeds paths up, so setup repairs can cost hold in the other mode, and both modes
# are judged until neither changes.
proc repair_mode {mode} {
    set counts {}
    foreach {min_max floor} [list max [dict get $::setup_floor $mode] min [dict get $::hold_floor $mode]] {
        set reverted 0
        while {[[set path_end [worst_path $min_max]] slack] * 1e12 < $floor} {
            set count [revert_path $path_end $min_max]
            if {!$count} {
                error "Vt recovery: a $mode path at [picoseconds [$path_end slack]] ps has no swapped cell to take back"
            }
            incr reverted $count
        }
        lappend counts $reverted
    }
    return $counts
}

set repair_lines {}
for {set round 1} {$round <= 5} {incr round} {
    lassign [repair_mode func] func_setup func_hold
    read_shift_constraints
    lassign [repair_mode shift] shift_setup shift_hold
    read_tile_constraints
    lappend repair_lines "Repair round $round: cells taken back for setup $func_setup in func and $shift_setup in shift, for hold $func_hold and $shift_hold"
    puts [lindex $repair_lines end]
    if {!$shift_setup && !$shift_hold} {
        break
    }
}
if {$shift_setup || $shift_hold} {
    error "Vt recovery: repairs in shift mode still changing after $round rounds"
}

# Electrical limits
# A slower cell drives its load a little more weakly, so no slew or capacitance check
# may fail that passed before.
set after_func [mode_slacks]
read_shift_constraints
set after_shift [mode_slacks]
read_tile_constraints
foreach mode {func shift} {
    lassign [set before_$mode] - - slews_before caps_before
    lassign [set after_$mode] - - slews caps
    if {$slews > $slews_before || $caps > $caps_before} {
        error "Vt recovery: $mode has $slews slew and $caps capacitance violations, against $slews_before and $caps_before before"
    }
}

# Result
set swapped [write_vt_swaps $report_dir/vt_swaps.txt]
write_db $build_dir/vt.odb
sta::find_timing_cmd 1
write_stage_report vt [concat [list "Before the Vt recovery:"] $before $swap_lines [list $slew_line] $repair_lines \
    [list "Cells swapped $swapped" [mode_line func $after_func] [mode_line shift $after_shift]]]

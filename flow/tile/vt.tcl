# farrow_tile Vt recovery on the closed tile

source flow/tile/settings.tcl
source flow/common/asap7.tcl
source flow/tile/backend.tcl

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

# Candidates
# Clock tree cells and clock gates keep their Vt, since a slower clock branch would
# cost hold on the registers behind it.
set block [ord::get_db_block]
set original [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {_ASAP7_75t_(L|SL)$} $master]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} {
        dict set original [sta::find_instance [$inst getName]] $master
    }
}

# Pins that a swap moves
# A slower Vt slows the paths through the cell and the slews on its output nets. It
# also has a smaller input capacitance, so the drivers of its inputs get a little
# faster, which costs hold on their other loads (a flop's output feeding both logic and
# the next scan input). Those drivers are watched where their hold slack lies within
# 5 ps of the floor, more than all their loads together take from it.
set slew_ceiling [expr {0.95 * 320}]
set hold_window 5
set outputs [dict create]
set output_net_pins [dict create]
set hold_drivers [dict create]
foreach cell [dict keys $original] {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    dict set outputs $cell $pins
    set net_pins {}
    foreach net [get_nets -quiet -of_objects $pins] {
        lappend net_pins {*}[get_pins -quiet -of_objects $net]
    }
    dict set output_net_pins $cell $net_pins
    set watched {}
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set hold [get_property $driver slack_min]
            if {[string is double -strict $hold] && $hold < [dict get $hold_floor func] + $hold_window} {
                lappend watched $driver
            }
        }
    }
    dict set hold_drivers $cell $watched
}

# Worst slack of some pins, unconstrained pins aside
proc worst_of {pins property} {
    set worst 1e30
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc highest_slew {pins} {
    set highest 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $highest} {
            set highest $slew
        }
    }
    return $highest
}

proc flavor_of {cell} {
    regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavor
    return $flavor
}

proc swap_flavor {cell flavor} {
    regsub {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] _ASAP7_75t_$flavor twin
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
}

# Swaps by slack
# SLVT leaks about ten times LVT and a hundred times RVT, so the number of cells that
# leave SLVT sets the leakage. Every SLVT cell therefore tries LVT first, and only
# then does every LVT cell try RVT with the slack left. Cells are taken in order of
# falling slack. A swap stands if the worst path through the cell keeps the setup
# floor, its output nets stay 5% under the kit's 320 ps slew limit, and its watched
# drivers keep the hold floor. Shift mode is judged after the swaps.
set setup_limit [dict get $setup_floor func]
set hold_limit [dict get $hold_floor func]
set swap_lines {}
foreach {from to} {SL L L R} {
    set start [clock seconds]
    set trials {}
    foreach cell [dict keys $original] {
        if {[flavor_of $cell] eq $from} {
            set slack [worst_of [dict get $outputs $cell] slack_max]
            if {$slack > $setup_limit + 1} {
                lappend trials [list $cell $slack]
            }
        }
    }
    set kept 0
    foreach trial [lsort -real -decreasing -index 1 $trials] {
        set cell [lindex $trial 0]
        swap_flavor $cell $to
        if {[worst_of [dict get $outputs $cell] slack_max] >= $setup_limit
            && [highest_slew [dict get $output_net_pins $cell]] <= $slew_ceiling
            && [worst_of [dict get $hold_drivers $cell] slack_min] >= $hold_limit} {
            incr kept
        } else {
            swap_flavor $cell $from
        }
    }
    lappend swap_lines "${from}VT to ${to}VT: $kept of [llength $trials] tried kept, [expr {[clock seconds] - $start}] s"
    puts [lindex $swap_lines end]
}

# Original Vt of one cell
proc take_back {cell} {
    if {[dict exists $::original $cell] && [get_property $cell ref_name] ne [dict get $::original $cell]} {
        replace_cell $cell [lindex [get_lib_cells */[dict get $::original $cell]] 0]
        return 1
    }
    return 0
}

# Slew repair
# A slower slew into a cell makes its own output a little slower, which the swap's
# check does not see. A pin over the limit gets back the original Vt of its driver, or
# else of the changed drivers one stage before it.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*(VIOLATED)" $line]} {
            lappend pins [get_pins [regexp -inline {\S+} $line]]
        }
    }
    return $pins
}

proc drivers_of {pins} {
    set cells {}
    foreach net [get_nets -quiet -of_objects $pins] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend cells [get_cells -of_objects $driver]
        }
    }
    return $cells
}

set slews_before [lindex $before_func 2]
set slew_reverted 0
while {[sta::max_slew_violation_count] > $slews_before} {
    set count 0
    foreach pin [slew_violators] {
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
# A setup path under its floor gets back the original Vt of every changed cell on it.
# A hold path gets back that of every changed load of its nets off the path, whose
# input capacitance had made the path faster. Reverting speeds paths up, so setup
# repairs can cost hold in the other mode, and both modes are judged until neither
# changes.
proc revert_path {path_end min_max} {
    set on_path {}
    set nets {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        lappend on_path [get_full_name [get_cells -of_objects $pin]]
        lappend nets {*}[get_nets -quiet -of_objects $pin]
    }
    set reverted 0
    if {$min_max eq "max"} {
        foreach name [lsort -unique $on_path] {
            incr reverted [take_back [sta::find_instance $name]]
        }
        return $reverted
    }
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![$load is_top_level_port] && [get_full_name [get_cells -of_objects $load]] ni $on_path} {
                incr reverted [take_back [get_cells -of_objects $load]]
            }
        }
    }
    return $reverted
}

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
set changes {}
foreach cell [dict keys $original] {
    set master [get_property $cell ref_name]
    if {$master ne [dict get $original $cell]} {
        lappend changes "[get_full_name $cell] [dict get $original $cell] $master"
    }
}
set channel [open $report_dir/vt_swaps.txt w]
puts $channel [join $changes \n]
close $channel

write_db $build_dir/vt.odb
sta::find_timing_cmd 1
write_stage_report vt [concat [list "Before the Vt recovery:"] $before $swap_lines [list $slew_line] $repair_lines \
    [list "Cells swapped [llength $changes]" [mode_line func $after_func] [mode_line shift $after_shift]]]

# Vt swaps between flavors of one footprint, for the tile's and the top's Vt stages

# Candidates
# Clock tree cells and clock gates keep their Vt, since a slower clock branch would
# cost hold on the registers behind it. Returns each candidate with its master.
proc vt_candidates {} {
    set original [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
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
        if {!$clock && ![string match ICG* $master]} {
            dict set original [sta::find_instance [$inst getName]] $master
        }
    }
    return $original
}

# Pins that a swap moves
# A slower Vt slows the paths through the cell and the slews on its output nets. Its
# smaller input capacitance makes the drivers of its inputs a little faster, which
# costs hold on their other loads (a flop's output feeding both logic and the next
# scan input). Those drivers are watched where their hold slack lies within 5 ps of
# the hold floor, more than all their loads together take from it, and each keeps
# the floor or its own slack where that is lower.
proc vt_watch_pins {hold_floor} {
    global original outputs output_net_pins hold_drivers driver_floor
    set hold_window 5
    set outputs [dict create]
    set output_net_pins [dict create]
    set hold_drivers [dict create]
    set driver_floor [dict create]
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
                if {[string is double -strict $hold] && $hold < $hold_floor + $hold_window} {
                    lappend watched $driver
                    dict set driver_floor $driver [expr {min($hold_floor, $hold)}]
                }
            }
        }
        dict set hold_drivers $cell $watched
    }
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

proc drivers_hold {drivers} {
    foreach driver $drivers {
        set hold [get_property $driver slack_min]
        if {[string is double -strict $hold] && $hold < [dict get $::driver_floor $driver]} {
            return 0
        }
    }
    return 1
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
# falling setup slack. A swap stands if the worst path through the cell keeps the
# setup floor, its output nets stay 5% under the kit's 320 ps slew limit, and its
# watched drivers keep their floors. Returns a line for each step.
proc swap_by_slack {setup_floor} {
    global original outputs output_net_pins hold_drivers
    set slew_ceiling [expr {0.95 * 320}]
    set lines {}
    foreach {from to} {SL L L R} {
        set start [clock seconds]
        set trials {}
        foreach cell [dict keys $original] {
            if {[flavor_of $cell] eq $from} {
                set slack [worst_of [dict get $outputs $cell] slack_max]
                if {$slack > $setup_floor + 1} {
                    lappend trials [list $cell $slack]
                }
            }
        }
        set kept 0
        set tried 0
        foreach trial [lsort -real -decreasing -index 1 $trials] {
            set cell [lindex $trial 0]
            swap_flavor $cell $to
            if {[worst_of [dict get $outputs $cell] slack_max] >= $setup_floor
                && [highest_slew [dict get $output_net_pins $cell]] <= $slew_ceiling
                && [drivers_hold [dict get $hold_drivers $cell]]} {
                incr kept
            } else {
                swap_flavor $cell $from
            }
            if {[incr tried] % 1000 == 0} {
                puts "${from}VT to ${to}VT: $kept of $tried kept, [expr {[clock seconds] - $start}] s"
            }
        }
        lappend lines "${from}VT to ${to}VT: $kept of [llength $trials] tried kept, [expr {[clock seconds] - $start}] s"
        puts [lindex $lines end]
    }
    return $lines
}

# Original Vt of one cell
proc is_changed {cell} {
    return [expr {[dict exists $::original $cell] && [get_property $cell ref_name] ne [dict get $::original $cell]}]
}

proc take_back {cell} {
    if {[is_changed $cell]} {
        replace_cell $cell [lindex [get_lib_cells */[dict get $::original $cell]] 0]
        return 1
    }
    return 0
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

# Pins over a slew or capacitance limit, in the order of the report
proc violating_pins {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*(VIOLATED)" $line]} {
            lappend pins [get_pins [regexp -inline {\S+} $line]]
        }
    }
    return $pins
}

# Changed cells nearest to a pin on each path back to it, up to a number of stages
# and no further than a register or macro. Where there is none, the changed loads of
# the nets on those paths.
proc changed_behind {pin {stages 20}} {
    set found {}
    set nets {}
    set seen [dict create]
    set frontier [list $pin]
    for {set stage 0} {$stage < $stages && [llength $frontier]} {incr stage} {
        lappend nets {*}[get_nets -quiet -of_objects $frontier]
        set next {}
        foreach cell [drivers_of $frontier] {
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [get_property $cell ref_name]
            if {[is_changed $cell]} {
                lappend found $cell
            } elseif {[string match *_ASAP7_75t_* $master] && ![regexp {^(SDF|DFF|ICG)} $master]} {
                lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
            }
        }
        set frontier $next
    }
    if {![llength $found]} {
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[is_changed $cell]} {
                    lappend found $cell
                }
            }
        }
    }
    return $found
}

# Path repair
# A setup path under its floor gets back the original Vt of every changed cell on it.
# A hold path gets back that of every changed load of its nets off the path, whose
# input capacitance had made the path faster. The delay calculator is not strictly
# monotonic in the load, as the top's net _37765_ showed for slew in release-1, so a
# path with no change of its own kind takes back the other kind. OpenSTA also gives a pin the worst slew of all its input arcs, so a
# change in a side input's cone can move the path: a path with no change on or
# beside it takes back the nearest changed cells in the endpoint's whole fan-in
# cone. Returns the count taken back.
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
    set on_path [lsort -unique $on_path]
    set beside {}
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[$load is_top_level_port]} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $load]]
            if {$name ni $on_path} {
                lappend beside $name
            }
        }
    }
    set groups [list $on_path [lsort -unique $beside]]
    if {$min_max eq "min"} {
        set groups [lreverse $groups]
    }
    foreach group $groups {
        set reverted 0
        foreach name $group {
            incr reverted [take_back [sta::find_instance $name]]
        }
        if {$reverted} {
            return $reverted
        }
    }
    set reverted 0
    foreach cell [changed_behind [get_property $path_end endpoint] 1000] {
        incr reverted [take_back $cell]
    }
    return $reverted
}

# List of swaps, one line a cell with its master before and after. Returns the count.
proc write_vt_swaps {file} {
    global original
    set changes {}
    foreach cell [dict keys $original] {
        set master [get_property $cell ref_name]
        if {$master ne [dict get $original $cell]} {
            lappend changes "[get_full_name $cell] [dict get $original $cell] $master"
        }
    }
    set channel [open $file w]
    puts $channel [join $changes \n]
    close $channel
    return [llength $changes]
}

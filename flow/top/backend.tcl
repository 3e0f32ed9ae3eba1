# floating_ffe settings and reports of the stages after placement

# Clock tree
# Trunk, spine and tap buffers are of a size that the tree builder does not use:
# it takes a net driven by one of its own buffers for a tree already built and
# skips it (CTS-0105).
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set spine_buffer BUFx16f_ASAP7_75t_R
set padding_buffer BUFx4f_ASAP7_75t_R
set clock_wire_layer M5
set clock_min_routing_layer M2

# Balance of the stations
# Each station's registers are brought to the latest station's mean arrival at the
# slow corner, to within the tolerance. A tile's clock pin is brought that much
# earlier again by the tile's own insertion delay. Where a tile cannot be tapped
# early enough, the registers are delayed for it, by at most the advance limit. A
# view that gives an insertion delay longer than a core period comes from a tile
# without a tree.
set balance_tolerance 6.0
set padding_delay_guess 21.0
set balance_rounds 4
set tile_advance_limit 100.0
set tile_latency_limit 903.0

# SRAM and tile clock pins have buffers of their own, which join a clock net whose
# buffer stands within this reach.
set macro_tap_reach 40.0
set macro_buffer_delay 30.0

# The SRAMs' read clock comes this much after the registers (ps). The read address
# is formed by the schedulers in the cycle of the read and misses setup at the pin
# by up to 0.37 ns after placement, while the read data has about 0.25 ns to spare
# and the address's hold about 60 ps, so the read clock takes some of that slack.
set sram_read_clock_delay 100.0

# Input port registers
# The registers behind the sample and main-path inputs are clocked this much ahead
# of the others (ps, at the slow corner). Their input budgets count from the mean
# arrival, and with 5% of derate on each side of a latency of about 500 ps at FF,
# registers at the mean need about 50 ps more hold than the input wire gives: top-14
# strung 5,935 hold buffers on the 864 inputs. The port-skew window allows 45.2 ps.
set input_port_patterns {adc_data* main_data*}
set input_advance 30.0

# Global route capacity
source flow/top/capacity.tcl

# Timing repair
set setup_margin 0
set hold_margin 5

# Hold repair may use the kit's delay cells, which the bar on fractional drives
# (*xp*) also bars: one HB4xp67 gives several times a BUFx2's delay.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc allow_hold_cells {} {
    global hold_cells
    foreach cell $hold_cells {
        unset_dont_use [get_lib_cells */$cell]
    }
}

# Hold repair's cells by master
proc hold_cell_summary {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    return [list "Hold repair cells: $total ([join [lmap {master count} $counts {format "%s %d" $master $count}] ", "])"]
}

# Bumps
# The chip's bumps over the block: the pitch is eight M9 strap pairs, so that every
# pad lies over three straps of its net, and VDD and VSS alternate, so each rail's
# nearest bumps are 61 um apart.
set bump_pitch 43.2
set bump_size 16.0

# Fill
# Plain fillers only: the kit's decap cells carry M1 inside, which can clash with the
# router's M1 pin access. Each Vt has its own, since a gap takes the filler of its
# neighbours' Vt (with RVT alone, top-14's fill stopped on DPL-0050 at SLVT).
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repeaters over the tiles
# Repair spaces its repeaters along the long nets without regard to the tiles, so a
# cell that lands on a tile is moved to the nearest free ground at its height or
# along it: the channel (or end) to either side, or the band above or below. Wide
# repeaters moved into a channel are narrowed to BUFx4f, of which a channel row
# holds four. The same is done after placement.
proc move_off_tiles {} {
    global tile_master macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {round(($macro_halo + 0.108) * $dbu)}]
    set row_step [expr {round(0.27 * $dbu)}]
    set tile_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            set box [$inst getBBox]
            lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set middle [expr {$x + $width / 2}]
        foreach tile $tile_boxes {
            lassign $tile low bottom high top
            if {$middle < $low || $middle >= $high || $y + $height <= $bottom || $y >= $top} {
                continue
            }
            set moves [list \
                [list [expr {$middle - $low}] channel [expr {$low - $clearance - $width}] $y] \
                [list [expr {$high - $middle}] channel [expr {$high + $clearance}] $y] \
                [list [expr {$y - $bottom + $height}] band $x [expr {($bottom - $clearance) / $row_step * $row_step - $height}]] \
                [list [expr {$top - $y}] band $x [expr {($top + $clearance + $row_step - 1) / $row_step * $row_step}]]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance place x y
            if {$place eq "channel" && [regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]
                && $drive > 4} {
                $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavor]
                if {$x < $low} {
                    set x [expr {$low - $clearance - [[$inst getMaster] getWidth]}]
                }
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    return $moved
}

# Session
proc read_top_constraints {} {
    set ::clock_tree_built 1
    source flow/top/func.sdc
}

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Clock arrival
# The rising clock's arrival at a pin at one corner, midway between its early and
# late paths, in ps. This is the measure of the port-skew window.
proc clock_arrival {pin corner {clock clk}} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]
                && $path_corner eq $corner && $path_clock eq $clock} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# SRAMs and their pins, as STA objects
proc sram_cells {} {
    global sram_master
    return [get_cells -filter "ref_name == $sram_master" *]
}

proc sram_clock_pins {} {
    return [get_pins -of_objects [sram_cells] -filter "name == rclk || name == wclk"]
}

# Clock pins of the registers, SRAMs and tiles, by kind, as STA pins. Clock gates
# are no sinks. Arrivals are brought up to date first.
proc clock_sinks {} {
    global tile_master
    sta::worst_slack -max
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers $pin
        }
    }
    return [dict create register $registers sram [sram_clock_pins] \
        tile [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == clk"]]
}

# Registers next to the ports
# A register is on a port's path when only buffers, delay cells and inverters stand
# between them.
proc port_registers {port_names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $port_names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$bterm getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[$net getName] in $seen} {
                continue
            }
            lappend seen [$net getName]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    lappend found [$inst getName]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set other [expr {[$iterm isInputSignal] ? [$inst getFirstOutput] : [$inst findITerm A]}]
                    if {$other ne "NULL" && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Insertion delay of a tile from its Liberty view: the mean of the earliest and latest
# clock tree paths, rising, at a corner (slow or fast). A view with an ideal clock
# has no such paths, and none.
proc tile_insertion_delay {corner} {
    set liberty [set ::tile_lib_$corner]
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}]
        if {[regexp $pattern $text -> value]} {
            lappend found $value
        }
    }
    return [mean $found]
}

# The insertion delay that the top allows for. A view written from a tile without a
# tree gives the clock net's own delay there, longer than a period, while its arcs
# count from the clock pin as if the tree were ideal: such a tile counts none.
proc tile_inside {corner} {
    global tile_latency_limit
    set delay [tile_insertion_delay $corner]
    return [expr {$delay > $tile_latency_limit ? 0.0 : $delay}]
}

# Latency at the port registers, at the tiles' clock pins and over all registers
proc skew_summary {corner} {
    set sinks [clock_sinks]
    set all {}
    set by_name [dict create]
    foreach pin [dict get $sinks register] {
        set time [clock_arrival $pin $corner]
        if {$time eq ""} {
            continue
        }
        lappend all $time
        dict set by_name [[[sta::sta_to_db_pin $pin] getInst] getName] $time
    }
    set overall [mean $all]
    set lines [list [format "Clock clk at %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner \
        [llength $all] $overall [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]]
    foreach {label patterns} {"West port registers" {adc_data* main_data*}
        "East port registers" {out_data* out_valid err_sign* err_valid}} {
        set times {}
        foreach name [port_registers [ports_matching $patterns]] {
            if {[dict exists $by_name $name]} {
                lappend times [dict get $by_name $name]
            }
        }
        if {![llength $times]} {
            error "No $label found"
        }
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        lappend lines [format "  %-20s %4d, mean %.1f ps, %.1f to %.1f ps, at most %.1f ps from the mean of all" \
            $label [llength $times] [mean $times] $early $late \
            [expr {max($late - $overall, $overall - $early)}]]
    }
    foreach kind {sram tile} {
        set times {}
        foreach pin [dict get $sinks $kind] {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            error "No clocked $kind pin"
        }
        set line [format "  %-20s %4d, %.1f to %.1f ps at the pin" [dict get {sram "SRAM clock pins" tile "Tile clock pins"} $kind] \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        if {$kind eq "tile"} {
            set inside [tile_inside $corner]
            if {$inside > 0} {
                append line [format ", %.1f to %.1f ps with the view's %.1f ps inside" \
                    [expr {[tcl::mathfunc::min {*}$times] + $inside}] [expr {[tcl::mathfunc::max {*}$times] + $inside}] $inside]
            } else {
                append line ", clocked as registers (the view has no tree)"
            }
        }
        lappend lines $line
    }
    return $lines
}

# Cells and Vt shares
# Logic cells only: taps and fill are counted apart and stay out of the shares.
proc cell_summary {} {
    global tile_master sram_master
    set counts [dict create R 0 L 0 SL 0]
    set flops 0
    set clock_buffers 0
    set taps 0
    set fill 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name in [list $tile_master $sram_master]} {
            continue
        }
        switch [$master getType] {
            CORE_WELLTAP {
                incr taps
                continue
            }
            CORE_SPACER {
                incr fill
                continue
            }
        }
        regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
        dict incr counts $flavor
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match SDFH* $name]} {
            incr flops
        }
        if {[regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]]} {
            incr clock_buffers
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set lines [list [format "Top cells (taps and fill aside) %d, %.1f um2, of which scan flops %d, clock buffers %d; taps %d, fill %d" \
        $total $area $flops $clock_buffers $taps $fill]]
    foreach flavor {R L SL} vt {RVT LVT SLVT} {
        set count [dict get $counts $flavor]
        lappend lines [format "  %-5s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    return $lines
}

proc slack_summary {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list \
        "Setup at slow: WNS [picoseconds [sta::worst_slack_scene $slow max]] ps, TNS [picoseconds [sta::total_negative_slack_scene_cmd $slow max]] ps" \
        "Hold at fast: WNS [picoseconds [sta::worst_slack_scene $fast min]] ps, TNS [picoseconds [sta::total_negative_slack_scene_cmd $fast min]] ps" \
        "Hold at slow: WNS [picoseconds [sta::worst_slack_scene $slow min]] ps"]
}

# Hold slack at the SRAMs' inputs, at each corner
proc sram_hold_summary {} {
    set inputs [get_pins -of_objects [sram_cells] -filter "direction == input && is_clock == 0"]
    set lines {}
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -to $inputs -path_delay min -scenes $corner] 0]
        lappend lines [format "SRAM input hold at %s: worst %s ps" $corner \
            [expr {$path eq "" ? "none" : [picoseconds [$path slack]]}]]
    }
    return $lines
}

# Hold of the chain links into the tiles
# A link without a hold path is reported as untimed, which is a fault of the constraints.
proc tile_scan_hold_summary {} {
    set lines {}
    foreach pin [lsort -dictionary [lmap pin [get_pins {u_tile*/scan_in[*]}] {get_full_name $pin}]] {
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $corner] 0]
            if {$path eq ""} {
                lappend lines "Tile scan input hold at $corner: $pin untimed"
            } else {
                lappend lines [format "Tile scan input hold at %s: %s from %s, %s ps" $corner $pin \
                    [get_full_name [[[$path path] start_path] pin]] [picoseconds [$path slack]]]
            }
        }
    }
    return $lines
}

# Signal nets of more than one pin that have no wires
proc unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}

# A route with violations is kept apart, so that make does not take it for done,
# unless the run is a first pass that must reach the layout and the sign-off with
# every miss in view (ROUTE_VIOLATIONS_ALLOWED=1 on make's command line).
proc route_allowed {} {
    return [expr {[info exists ::env(ROUTE_VIOLATIONS_ALLOWED)] && $::env(ROUTE_VIOLATIONS_ALLOWED) eq "1"}]
}

# Extraction drops the router's patches from the session, so it follows the write.
proc write_extracted {name} {
    global build_dir platform_dir
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# Summary and paths of a stage, in the report folder and the log
proc write_stage_report {stage {extra {}}} {
    global report_dir
    file mkdir $report_dir
    set summary [concat [cell_summary] [slack_summary] $extra]
    puts [join $summary \n]
    set report $report_dir/$stage.rpt
    set channel [open $report w]
    puts $channel [join $summary \n]
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
}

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

# M6 across the tiles
# At the middle of each tile we count the nets whose M6 route crosses it over the
# tile, against the M6 tracks over the tile, the tracks under the M8 supply rows
# (whose via stacks stop M6 at every strap of the tile) and what the adjustment
# leaves of the rest. Nets that cross in the bands along the tiles are counted apart.
proc report_tile_crossings {guide_file report_file} {
    global tile_master m6_adjustment
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            lappend tiles [list [$inst getName] [[$inst getBBox] xMin] [$inst getBBox]]
        }
    }
    set tiles [lsort -integer -index 1 $tiles]
    set m6_pitch 0.064
    set cuts {}
    foreach tile $tiles {
        set box [lindex $tile 2]
        lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set tile_box [lindex $tiles 0 2]
    set die [$block getDieArea]
    set crossings [guide_crossings $guide_file M6 $cuts [$tile_box yMin] [$tile_box yMax]]
    set m7_crossings [guide_crossings $guide_file M7 $cuts [$tile_box yMin] [$tile_box yMax]]
    set band_crossings {}
    foreach layer {M2 M4 M6} {
        set south [guide_crossings $guide_file $layer $cuts [$die yMin] [$tile_box yMin]]
        set north [guide_crossings $guide_file $layer $cuts [$tile_box yMax] [$die yMax]]
        lappend band_crossings "$layer [lmap a $south b $north {expr {$a + $b}}]"
    }

    set lines [list [format "%-10s %8s %8s %8s %8s %8s %7s" tile "M6 nets" tracks "under M8" free usable "use"]]
    foreach tile $tiles count $crossings {
        set box [lindex $tile 2]
        set tracks [expr {int(double([$box getDY]) / $dbu / $m6_pitch)}]
        set blocked 0
        foreach row [supply_rows M8 $box] {
            lassign $row low high
            incr blocked [expr {int(ceil(double($high - $low) / $dbu / $m6_pitch)) + 1}]
        }
        set free [expr {$tracks - $blocked}]
        set usable [expr {int($free * (1 - $m6_adjustment))}]
        lappend lines [format "%-10s %8d %8d %8d %8d %8d %6.1f%%" [lindex $tile 0] $count $tracks $blocked $free \
            $usable [expr {100.0 * $count / $usable}]]
    }
    lappend lines "M7 nets crossing the middle of each tile: $m7_crossings"
    lappend lines "Nets crossing the middle of each tile in the bands, by layer: [join $band_crossings {; }]"
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# Region of a point in um: the west end, the tile strip's channels, bands and
# tiles, or the east end
proc region_of {x y} {
    global tile_master tile_boxes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The tiles' boxes are read once per session.
    if {![info exists tile_boxes]} {
        set tile_boxes [tile_boxes]
    }
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set west ""
    set east ""
    foreach box $tile_boxes {
        lassign $box x0 y0 x1 y1
        if {$point_x >= $x0 && $point_x <= $x1} {
            return [expr {$point_y >= $y0 && $point_y <= $y1 ? "tiles" : "bands"}]
        }
        set west [expr {$west eq "" ? $x0 : min($west, $x0)}]
        set east [expr {$east eq "" ? $x1 : max($east, $x1)}]
    }
    if {$point_x < $west} {
        return west
    }
    if {$point_x > $east} {
        return east
    }
    return channels
}


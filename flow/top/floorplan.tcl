# floating_ffe floorplan: outline, tiles, SRAMs, rows, pins, taps, fences, transport and stage registers

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl

read_top_lefs
read_top_liberty
read_verilog $build_dir/synth.v
link_design $design
read_sdc flow/top/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Macros
set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
if {[llength $tiles] != $tile_count || [llength $srams] != 12} {
    error "Expected $tile_count tiles and 12 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_cell [$db findMaster $tile_master]
set tile_width [microns [$tile_cell getWidth]]
set tile_height [microns [$tile_cell getHeight]]
set sram_cell [$db findMaster $sram_master]
set sram_width [microns [$sram_cell getWidth]]
set sram_height [microns [$sram_cell getHeight]]

# Own area after scan replacement
# Every plain flop becomes the scan flop of the same drive, so the outline is sized
# for the netlist that placement will see.
proc cell_area {inst} {
    global db dbu
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_} [$master getName] -> drive]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_R]
    }
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    incr cell_count
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set own_area [expr {$cell_area + $sram_area}]

# Units
# The units are found by their instance names: the SRAM block holds the sample
# buffer and the word queues, the schedulers have a fence of their own, and the
# rest of the west end holds the rotators and the main input register. Transport
# registers stand in the channels and stage registers in the bands along the
# tiles. Synthesis leaves the logic between registers without such names, so each
# unnamed cell joins the unit of the registers it feeds, sweeping back from the
# named ones, and failing that the unit of those that feed it. Nets of wide fanout
# (clock, resets, enables) are passed over, and cells that no sweep reaches join the
# west end, which holds most of the logic.
set end_units {block scheduler west east}

proc unit_of_name {name flop} {
    global channel_units stage_units block_units scheduler_units west_units east_units
    foreach {unit patterns} [list channel $channel_units stage $stage_units block $block_units \
        scheduler $scheduler_units west $west_units east $east_units] {
        if {$unit eq "stage" && !$flop} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set unit [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set found [unit_of_name [$inst getName] [is_flop $inst]]
    if {$found eq ""} {
        lappend unnamed $inst
    } else {
        dict set unit $inst $found
    }
}

foreach sram $srams {
    dict set unit $sram block
}

# The logic that only stage registers feed joins no fence: such a cell, or one fed
# only by such free cells, is left to the placer, which puts it on the way from the
# stage to its loads. The inverters that give a stage register its true output, and
# the core reset's selection with its inverters, stand beside their register
# instead, so each bus (and both polarities of the reset) leaves the stage from one
# point.
proc driver_insts {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc load_insts {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

# The inverters that a register drives, directly or through synthesis buffers
proc output_inverters {inst} {
    set found {}
    set buffers [list $inst]
    while {[llength $buffers]} {
        set next_buffers {}
        foreach buffer $buffers {
            foreach next [load_insts $buffer] {
                switch -glob [[$next getMaster] getName] {
                    INV* {lappend found $next}
                    BUF* {lappend next_buffers $next}
                }
            }
        }
        set buffers $next_buffers
    }
    return $found
}

set followers {}
dict for {inst found} $unit {
    if {$found ne "stage"} {
        continue
    }
    set leading [list $inst]
    foreach pattern $stage_followers {
        if {[string match $pattern [$inst getName]]} {
            # The selection can take several gates (two NANDs for the test-mode
            # bypass of the core reset), so it is followed up to the gate that drives
            # the reset net itself.
            set frontier [list $inst]
            for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
                set next_frontier {}
                foreach driver $frontier {
                    set loads [load_insts $driver]
                    if {$driver ne $inst && [llength $loads] > 2} {
                        continue
                    }
                    foreach load $loads {
                        if {![is_flop $load] && ![[$load getMaster] isBlock]
                            && ![regexp {^(BUF|INV)} [[$load getMaster] getName]] && $load ni $leading} {
                            lappend followers [list $load $inst]
                            lappend leading $load
                            lappend next_frontier $load
                        }
                    }
                }
                set frontier $next_frontier
            }
        }
    }
    foreach leader $leading {
        foreach inverter [output_inverters $leader] {
            lappend followers [list $inverter $inst]
        }
    }
}
# Sorting by the object handles, which hold memory addresses, set a different order of
# placement from run to run (top-47 and its repeat swapped two inverters), so the
# followers take their places in the order of their names.
set followers [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} \
    [lsort -unique -index 0 $followers]]
foreach follower $followers {
    dict set unit [lindex $follower 0] follower
}
set still {}
foreach inst $unnamed {
    if {![dict exists $unit $inst]} {
        lappend still $inst
    }
}
set unnamed $still

for {set sweep 0} {$sweep < 20} {incr sweep} {
    set still {}
    foreach inst $unnamed {
        set drivers [driver_insts $inst]
        set free [llength $drivers]
        foreach driver $drivers {
            if {![dict exists $unit $driver] || [dict get $unit $driver] ni {free stage}} {
                set free 0
                break
            }
        }
        if {$free} {
            dict set unit $inst free
        } else {
            lappend still $inst
        }
    }
    if {[llength $still] == [llength $unnamed]} {
        break
    }
    set unnamed $still
}

# One sweep: each cell takes the unit that most of its neighbours on the given side
# belong to, first those it feeds and then those that feed it. A synthesis buffer
# is looked through to the cells on its far side, since those of the reset and
# enable trees reach every unit and global placement removes them.
proc far_neighbours {iterm side depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        return {}
    }
    set found {}
    foreach other [$net getITerms] {
        if {$other eq $iterm || ($side eq "loads" && ![$other isInputSignal])
            || ($side eq "drivers" && ![$other isOutputSignal])} {
            continue
        }
        set neighbour [$other getInst]
        if {$depth < 8 && [string match BUF* [[$neighbour getMaster] getName]]} {
            foreach far [$neighbour getITerms] {
                if {($side eq "loads" && [$far isOutputSignal]) || ($side eq "drivers" && [$far isInputSignal])} {
                    lappend found {*}[far_neighbours $far $side [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found $neighbour
        }
    }
    return $found
}

proc sweep_units {cells side} {
    global end_units
    upvar unit unit
    set still {}
    set joined {}
    foreach inst $cells {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            if {($side eq "loads" && ![$iterm isOutputSignal]) || ($side eq "drivers" && ![$iterm isInputSignal])} {
                continue
            }
            foreach neighbour [far_neighbours $iterm $side 0] {
                if {$neighbour ne $inst && [dict exists $unit $neighbour] && [dict get $unit $neighbour] in $end_units} {
                    dict incr votes [dict get $unit $neighbour]
                }
            }
        }
        if {[dict size $votes]} {
            lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend still $inst
        }
    }
    dict for {inst found} $joined {
        dict set unit $inst $found
    }
    return $still
}

foreach side {loads drivers} {
    for {set sweep 0} {$sweep < 60 && [llength $unnamed]} {incr sweep} {
        set count [llength $unnamed]
        set unnamed [sweep_units $unnamed $side]
        if {[llength $unnamed] == $count} {
            break
        }
    }
}

set unit_area [dict create block $sram_area scheduler 0.0 west 0.0 east 0.0 channel 0.0 stage 0.0 free 0.0 follower 0.0]
dict for {inst found} $unit {
    if {![[$inst getMaster] isBlock]} {
        dict set unit_area $found [expr {[dict get $unit_area $found] + [cell_area $inst]}]
    }
}
set shared 0.0
foreach inst $unnamed {
    dict set unit $inst west
    set shared [expr {$shared + [cell_area $inst]}]
}
dict set unit_area west [expr {[dict get $unit_area west] + $shared}]
puts [format "Areas by unit: SRAM block %.0f um2 (SRAMs included), schedulers %.0f, west %.0f (%.0f reached by no sweep), east %.0f, channels %.0f, stages %.0f, free %.0f" \
    [dict get $unit_area block] [dict get $unit_area scheduler] [dict get $unit_area west] $shared \
    [dict get $unit_area east] [dict get $unit_area channel] [dict get $unit_area stage] [dict get $unit_area free]]

# Outline
# The die is five times as long as it is high, the tiles stand in one row, and the
# ends take what the tiles and channels leave of the length. At 52% over the top's
# core less the tiles, the top's own cells and SRAMs would crowd the ends well
# above the tiles' density, because the channels and the bands along the tiles hold
# little, so the core height is set by the ends instead: the smallest height, in
# steps of a row pair above and below the tiles, at which the cells of the ends fill
# them to the end utilization. The tiles stand at mid-height between the bands, and
# the rows keep one row height clear of the north and south edges, as in the tile,
# where the outer rails would lose their vias to the die boundary.
puts [format "Top cells %d (%d flops), %.1f um2 as scan flops; SRAMs %.1f um2; own area %.1f um2" \
    $cell_count $flop_count $cell_area $sram_area $own_area]
set end_area [expr {[dict get $unit_area block] + [dict get $unit_area scheduler] \
    + [dict get $unit_area west] + [dict get $unit_area east]}]
set strip_width [expr {$tile_count * $tile_width + ($tile_count - 1) * $channel_width}]
set band 0.0
while {1} {
    set core_height [expr {$tile_height + 2 * $band}]
    set height [expr {$core_height + 2 * $row_height}]
    set width [snap [expr {$die_aspect * $height}] 0.432]
    set ends_width [expr {$width - $strip_width}]
    if {$ends_width > 0 && $end_area / ($ends_width * $core_height) <= $end_utilization} {
        break
    }
    set band [expr {$band + 2 * $row_height}]
}
set tile_y [expr {$row_height + $band}]
set top_core_area [expr {$width * $core_height - $tile_count * $tile_width * $tile_height}]
set asked_area [expr {$own_area / $utilization}]
puts [format "Outline %.3f x %.3f um, core height %.3f um, bands of %.2f um along the tiles" \
    $width $height $core_height $band]
puts [format "Top utilization %.1f%% (target %.0f%%, which asks for %.0f um2 of core and leaves the ends at %.1f%%)" \
    [expr {100.0 * $own_area / $top_core_area}] [expr {100 * $utilization}] $asked_area \
    [expr {100.0 * $end_area / ($asked_area - ($tile_count - 1) * $channel_width * $tile_height)}]]
file mkdir $report_dir
set outline [open $report_dir/outline.txt w]
puts $outline [format "top_area_um2 %.0f\ncore_height_um %.2f\ntile_area_um2 %.0f\nband_um %.2f" \
    $top_core_area $core_height [expr {$tile_width * $tile_height}] $band]
close $outline

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The tiles and SRAMs stand on a row pair boundary at the tiles' height, so M4, the
# layer of their pins, takes its tracks from there: the tile's pins then lie on the
# top's tracks as on its own.
set m4_offset [expr {fmod(0.012 + $tile_y, 0.048)}]
odb::dbTrackGrid_destroy [$block findTrackGrid [[$db getTech] findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch 0.048
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

# Ends
# The ends share the length so that their fences stand at about the same
# utilization. The SRAM block's columns set the least width of its fence: from the
# west edge to the last column's pin-access channel, or the schedulers' width
# beyond that column where that is more. The block's fence and the west fence (the
# rotators and the main input register, with channel 0's transport registers at
# its east edge) split the rest of the west end so that both stand at the same
# utilization, and of the shares between the ends the search takes the one whose
# most crowded fence is least crowded. Shared in proportion to the ends' areas
# instead, the length left the west fence at 76% at synthesis against 47% in the
# block's fence and 63% in the east end (runs top-44 to top-51), and the router's
# violations gathered in the west fence.
set west_area [expr {$end_area - [dict get $unit_area east]}]
set east_area [dict get $unit_area east]
set fence_area [expr {[dict get $unit_area west] + [dict get $unit_area channel] / $tile_count}]
set block_cells [expr {[dict get $unit_area block] - $sram_area + [dict get $unit_area scheduler]}]
set sram_keepout [expr {[llength $srams] * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set m5_pitch [expr {($tile_width + $channel_width) / $m5_straps_per_tile_period}]
set column_pitch [expr {3 * $m5_pitch}]
set sram_block [expr {$edge_register_strip + $sram_columns * $column_pitch}]

# The east edge of the last SRAM column's pin-access channel for a west end of the
# given width, as the SRAM placement below sets it: for the rows beside the north
# row (north 0) or for the north row (north 1), which may stand one strap pitch
# further east.
proc column_end {west_width north} {
    global tile_width channel_width edge_register_strip sram_columns column_pitch sram_width \
        sram_pin_channel m5_pitch wide_strip_rows macro_halo
    set strap_middle [expr {$west_width + $tile_width + $channel_width / 2}]
    set pin_channel [expr {$edge_register_strip + ($sram_columns - 1) * $column_pitch + $sram_width + $sram_pin_channel / 2}]
    set pin_channel [expr {$strap_middle + round(($pin_channel - $strap_middle) / $m5_pitch) * $m5_pitch}]
    if {$wide_strip_rows > ($north ? 0 : 1)} {
        set pin_channel [expr {$pin_channel + $m5_pitch}]
    }
    set x [snap [expr {$pin_channel - $sram_pin_channel / 2 - $sram_width}] 0.054]
    return [expr {$x + $sram_width + $macro_halo + $sram_pin_channel}]
}

# The least east edge of the block's fence beside the rows south of the north row:
# their last pin-access channel, or the schedulers' width beyond the column if that
# is more.
proc block_end {west_width} {
    global sram_columns sram_width sram_height sram_pin_channel macro_halo core_height \
        unit_area scheduler_utilization wide_strip_rows
    set end [column_end $west_width 0]
    set column [expr {$end - $sram_pin_channel - $sram_width - 2 * $macro_halo}]
    set column_rows [expr {12 / $sram_columns - ($wide_strip_rows > 0 ? 1 : 0)}]
    set keepout [expr {$column_rows * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
    set scheduler_width [expr {([dict get $unit_area scheduler] / $scheduler_utilization + $keepout) / $core_height}]
    return [expr {max($end, $column + $scheduler_width)}]
}

# The fences for a west end of the given width: the block fence's east edge, and
# the utilization of the block's fence, the west fence and the east end (cells
# over the core rows in each, the SRAMs and their halos taken out). Where the
# north row stands further east than the block's edge, the block's fence takes
# the rest of that row's channel out of the west fence.
proc fences_for {west_width} {
    global block_cells fence_area east_area sram_keepout core_height macro_halo ends_width \
        sram_height
    set balance [expr {($block_cells * ($west_width - $macro_halo) * $core_height + $fence_area * $sram_keepout) \
        / (($block_cells + $fence_area) * $core_height)}]
    set edge [snap [expr {max([block_end $west_width], $balance)}] 0.054]
    set notch [expr {max(0.0, [column_end $west_width 1] - $edge) * ($sram_height + 2 * $macro_halo)}]
    set block_rows [expr {$edge * $core_height - $sram_keepout + $notch}]
    set fence_rows [expr {($west_width - $edge - $macro_halo) * $core_height - $notch}]
    set east_rows [expr {($ends_width - $west_width - $macro_halo) * $core_height}]
    if {$fence_rows <= 0 || $east_rows <= 0} {
        return ""
    }
    return [list $edge [expr {$block_cells / $block_rows}] [expr {$fence_area / $fence_rows}] \
        [expr {$east_area / $east_rows}]]
}

# The block's columns follow the M5 strap grid, which starts from the channels'
# middles, so they move with the west end's width and jump back one strap pitch
# where the grid's rounding turns over (top-51's share stood 0.29 um short of a
# turn that would have left its west fence 8.9 um wide). The search takes the share
# nearest the ends' proportional one, unless a share further off brings the most
# crowded fence more than 0.2 points lower.
set west_width ""
set best 1.0
set first [snap [expr {$ends_width * $west_area / $end_area}] 0.432]
foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10 -11 11 -12 12 -13 13 -14 14 -15 15} {
    set candidate [expr {$first + $step * 0.432}]
    set fences [fences_for $candidate]
    if {$fences eq ""} {
        continue
    }
    set worst [tcl::mathfunc::max {*}[lrange $fences 1 end]]
    if {$worst < $best - 0.002} {
        set best $worst
        set west_width $candidate
    }
}
if {$west_width eq ""} {
    error "No share of the ends leaves room for the west fence and the east end"
}
lassign [fences_for $west_width] block_share block_utilization west_utilization east_utilization
puts [format "Ends shared at %.2f um west, block fence to %.2f um: block %.1f%%, west fence %.1f%%, east end %.1f%% (their rows)" \
    $west_width $block_share [expr {100 * $block_utilization}] [expr {100 * $west_utilization}] \
    [expr {100 * $east_utilization}]]
if {$west_width < $sram_block} {
    puts [format "The SRAM block needs %.2f um of the west end, more than its share" $sram_block]
    set west_width [expr {ceil($sram_block / 0.432) * 0.432}]
}
set east_width [expr {$ends_width - $west_width}]
if {$east_width < $east_area / 0.9 / $core_height} {
    error [format "The east end keeps %.2f um, too short for its %.0f um2 of cells" $east_width $east_area]
}
puts [format "West end %.2f um (%.0f um2, %.1f%%), east end %.2f um (%.0f um2, %.1f%%), channels %.2f um" \
    $west_width $west_area [expr {100.0 * $west_area / ($west_width * $core_height)}] \
    $east_width $east_area [expr {100.0 * $east_area / ($east_width * $core_height)}] $channel_width]

# Tiles
# Tile k computes phases 6k to 6k+5, so the tiles stand in index order from west to
# east. Their origins fall on multiples of 0.432 um, where the site and M5 track grids
# of both levels meet.
proc index_of {inst pattern} {
    if {![regexp $pattern [$inst getName] -> index]} {
        error "No index in [$inst getName]"
    }
    return $index
}

set tile_x {}
foreach tile $tiles {
    set index [index_of $tile $tile_index_pattern]
    set x [expr {$west_width + $index * ($tile_width + $channel_width)}]
    place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
    dict set tile_x $index $x
}

# SRAMs
# Bank b, macro m holds samples 8m to 8m+7 of every word written to bank b. The
# macros are taken in sample order, both banks of one m side by side, and fill the
# columns row by row from the south, so each row stands at the height where its
# samples enter on the west edge. The kit's pins are all on the macro's west edge,
# so every macro is mirrored to face the logic in the east, and each column keeps a
# pin-access channel in front of its pins. Heights are on a 2.16 um grid from the
# tiles' origin, where the rows and the M4 tracks of the macro's pins both fall.
# Each row is moved onto that grid toward the middle of the core, so that the bands
# along the north and south edges keep at least their share. Rounded to the nearest
# step, the north band was 1.6 um narrower than the south one, and nearly all of the
# route's violations of run top-17 stood at its west end.
# Each pin-access channel is centred on a pair of the M5 supply straps (which come
# 18 to a tile pitch, from the middle of every channel between tiles), so its rows
# have a supply. Columns stand three strap pitches apart. The northmost rows
# (wide_strip_rows) may stand one strap pitch further east, which widens the input
# registers' strip beside them from 3.8 to 8.3 um, with their last channel in the
# block's fence.
set strap_middle [expr {$west_width + $tile_width + $channel_width / 2}]
set sram_rows [expr {12 / $sram_columns}]
set sram_band [expr {$core_height / $sram_rows}]
foreach sram $srams {
    if {![regexp $sram_index_pattern [$sram getName] -> bank macro]} {
        error "No bank and macro index in [$sram getName]"
    }
    set slot [expr {2 * $macro + $bank}]
    set row [expr {$slot / $sram_columns}]
    set column [expr {$slot % $sram_columns}]
    set pin_channel [expr {$edge_register_strip + $column * $column_pitch + $sram_width + $sram_pin_channel / 2}]
    set pin_channel [expr {$strap_middle + round(($pin_channel - $strap_middle) / $m5_pitch) * $m5_pitch}]
    if {$row >= $sram_rows - $wide_strip_rows} {
        set pin_channel [expr {$pin_channel + $m5_pitch}]
    }
    set x [snap [expr {$pin_channel - $sram_pin_channel / 2 - $sram_width}] 0.054]
    set y [expr {$row_height + $row * $sram_band + ($sram_band - $sram_height) / 2}]
    set offset [expr {($y - $tile_y) / 2.16}]
    set centre [expr {$y + $sram_height / 2 - $row_height - $core_height / 2}]
    if {abs($centre) < 0.01} {
        set offset [expr {round($offset)}]
    } elseif {$centre < 0} {
        set offset [expr {ceil($offset)}]
    } else {
        set offset [expr {floor($offset)}]
    }
    set y [expr {$tile_y + $offset * 2.16}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY -exact
}

foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus FIRM
}

# Rows and taps
# Rows stop a halo short of every macro, and each piece gets its end caps and taps.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Fences
# Every cell that belongs to a unit of the ends, by name or by its neighbours, is
# held inside its fence, so the buffer, queues and schedulers stay in the SRAM
# block and the LMS engine beside the APB side. The block's fence runs to the end
# of the last SRAM column's pin-access channel, or past it by the width that the
# schedulers ask for, or to the share found above, whichever is furthest east. The
# schedulers once had that part as a fence of their own, but it stood at
# 31% while the block beside it stood at 57% at synthesis, and the global route of
# top-12 overflowed between the SRAM columns (runs/top_fourth_pass.rst); in one
# fence the two come to 52%. The fences do not overlap. Other cells may stand
# anywhere, and buffers added later join no fence.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set last_column 0
set sram_end 0
set north_end 0
set north_low [$core yMax]
set north_high [$core yMin]
foreach sram $srams {
    set box [$sram getBBox]
    set end [expr {[$box xMax] + round(($macro_halo + $sram_pin_channel) * $dbu)}]
    if {$wide_strip_rows > 0 && [$box yMin] >= $core_middle + round($sram_height * $dbu / 2)} {
        set north_end [expr {max($north_end, $end)}]
        set north_low [expr {min($north_low, [$box yMin] - round($macro_halo * $dbu))}]
        set north_high [expr {max($north_high, [$box yMax] + round($macro_halo * $dbu))}]
        continue
    }
    set last_column [expr {max($last_column, [$box xMin] - round($macro_halo * $dbu))}]
    set sram_end [expr {max($sram_end, $end)}]
}
set last_keepout 0.0
foreach sram $srams {
    if {[[$sram getBBox] xMin] >= $last_column && [[$sram getBBox] yMax] < $north_low} {
        set last_keepout [expr {$last_keepout + ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
    }
}
set scheduler_width [expr {([dict get $unit_area scheduler] / $scheduler_utilization + $last_keepout) / $core_height}]
set scheduler_end [expr {max($sram_end, $last_column + round($scheduler_width * $dbu), round($block_share * $dbu))}]
# Where the north row stands further east, the block's fence takes the row's last
# channel out of the west fence.
set west_edge [expr {round($west_width * $dbu)}]
set block_boxes [list [list 0 [$core yMin] $scheduler_end [$core yMax]]]
set west_boxes [list [list [expr {max($scheduler_end, $north_end)}] [$core yMin] $west_edge [$core yMax]]]
if {$north_end > $scheduler_end} {
    lappend block_boxes [list $scheduler_end $north_low $north_end $north_high]
    lappend west_boxes [list $scheduler_end [$core yMin] $north_end $north_low] \
        [list $scheduler_end $north_high $north_end [$core yMax]]
}
set fences [dict create \
    block $block_boxes \
    west $west_boxes \
    east [list [list [expr {round(($width - $east_width) * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]]]
dict for {name boxes} $fences {
    set fence [odb::dbRegion_create $block ${name}_region]
    foreach box $boxes {
        odb::dbBox_create $fence {*}$box
    }
    $fence setRegionType INCLUSIVE
    dict set fences $name [list [lindex $boxes 0] [odb::dbGroup_create $fence ${name}_cells] $boxes]
}
proc fence_of {found} {
    return [expr {$found eq "scheduler" ? "block" : $found}]
}
dict for {inst found} $unit {
    if {$found in $end_units && ![$inst isFixed]} {
        [lindex [dict get $fences [fence_of $found]] 1] addInst $inst
    }
}
dict set unit_area block [expr {[dict get $unit_area block] + [dict get $unit_area scheduler]}]
dict for {name fence} $fences {
    lassign [lindex $fence 0] x0 y0 x1 y1
    set count [llength [[lindex $fence 1] getInsts]]
    puts [format "Fence %-9s %7.2f to %7.2f um by %7.2f to %7.2f um: %d cells, %.0f um2" $name \
        [microns $x0] [microns $x1] [microns $y0] [microns $y1] $count [dict get $unit_area $name]]
}

# Constant drivers
# Synthesis shares one tie cell per value; each load gets its own.
foreach {cell pin} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.54 $library/$cell/$pin
}

# Each new tie cell joins the fence of the end where its load stands.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    foreach iterm [[[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        if {[$load getGroup] ne "NULL"} {
            [$load getGroup] addInst $inst
        } elseif {[$load isFixed]} {
            set box [$load getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict for {name fence} $fences {
                foreach box [lindex $fence 2] {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                        [lindex $fence 1] addInst $inst
                    }
                }
            }
        }
        break
    }
}

# Pins
# The west edge takes the samples, sample 0 at the south, with each sample's ADC
# bits beside its main-path bits, and the clock and core reset at mid-height. The
# east edge takes the results in the same order, each sample's error sign beside
# it, and the control ports at mid-height. Each bus keeps its bit order.
proc bus_bits {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

set west {}
set east {}
set east_controls [concat out_valid err_valid pclk presetn apb_psel apb_penable apb_pwrite \
    [bus_bits apb_paddr 0 12] [bus_bits apb_pwdata 0 32] [bus_bits apb_prdata 0 32] \
    apb_pready apb_pslverr scan_en test_mode [bus_bits scan_in 0 25] [bus_bits scan_out 0 25]]
for {set sample 0} {$sample < 48} {incr sample} {
    if {$sample == 24} {
        lappend west clk rst_n
        lappend east {*}$east_controls
    }
    lappend west {*}[bus_bits adc_data [expr {8 * $sample}] 8] {*}[bus_bits main_data [expr {10 * $sample}] 10]
    lappend east {*}[bus_bits out_data [expr {10 * $sample}] 10] "err_sign\[$sample\]"
}

set track_pitch 0.048
set track_offset $m4_offset
set pin_length 0.192
set pin_width 0.024
set placed {}
foreach {side x pins} [list west [expr {$pin_length / 2}] $west east [expr {$width - $pin_length / 2}] $east] {
    set count [llength $pins]
    for {set index 0} {$index < $count} {incr index} {
        set y [expr {($index + 0.5) * $height / $count}]
        set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
        if {$side in $rail_clear_sides} {
            set clear {}
            foreach step {0 -1 1 -2 2} {
                set candidate [expr {$y + $step * $track_pitch}]
                set rail [expr {round($candidate / $row_height) * $row_height}]
                if {abs($candidate - $rail) > $pin_rail_clearance - 0.001} {
                    set clear $candidate
                    break
                }
            }
            if {$clear eq ""} {
                error "No M4 track clear of the rails near [lindex $pins $index] at $y um"
            }
            set y $clear
        }
        place_pin -pin_name [lindex $pins $index] -layer $pin_layer -location [list $x $y] \
            -pin_size [list $pin_length $pin_width] -force_to_die_boundary -placed_status
        lappend placed [lindex $pins $index]
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "Ports without a planned position: $unplaced"
}

# Transport registers
# Each F6 register drives one window pin of its tile, through the inverter that
# synthesis puts after the flop's inverted output. The register and its inverter are
# put just west of the tile, in the row of that pin (or the nearest one free of
# taps and other registers), and stay there. The register is sized here as the scan flop that replaces it.
proc pin_center_y {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [microns $y]
}

# SRAM write masks
# Every write-mask pin is tied high, and the separated ties (64 a macro, their pins
# 0.096 um apart) crowded the ends of the pin-access channels. Eight neighbouring
# pins share one tie.
set mask_group 8
set merged 0
foreach sram $srams {
    set mask_pins {}
    foreach iterm [$sram getITerms] {
        if {[string match wmask_in* [[$iterm getMTerm] getName]]} {
            lappend mask_pins [list [pin_center_y $iterm] $iterm]
        }
    }
    set mask_pins [lsort -real -index 0 $mask_pins]
    for {set first 0} {$first < [llength $mask_pins]} {incr first $mask_group} {
        set shared ""
        foreach entry [lrange $mask_pins $first [expr {$first + $mask_group - 1}]] {
            set iterm [lindex $entry 1]
            set net [$iterm getNet]
            set tie ""
            foreach other [$net getITerms] {
                if {[string match TIEHI* [[[$other getInst] getMaster] getName]]} {
                    set tie [$other getInst]
                }
            }
            if {$tie eq "" || [$net getITermCount] != 2} {
                error "[$sram getName]/[[$iterm getMTerm] getName] is not on a tie of its own"
            }
            if {$shared eq ""} {
                set shared $net
                continue
            }
            $iterm disconnect
            $iterm connect $shared
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr merged
        }
    }
}
puts "Write-mask ties merged: $merged removed, a tie to every $mask_group pins"

# The cells from the transport register to the pin, register first
proc transport_path {net} {
    global transport_pattern
    set path {}
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        if {[string match $transport_pattern [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
            return $path
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

proc placed_width {inst} {
    global db
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_} [$master getName] -> drive]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_R]
    }
    return [$master getWidth]
}

set site [expr {round(0.054 * $dbu)}]
set endcap [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]
set row_step [expr {round($row_height * $dbu)}]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set taken [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_slot {y low high} {
    global taken row_orient
    if {![dict exists $row_orient $y]} {
        return 0
    }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
                return 0
            }
        }
    }
    return 1
}

set transport_count 0
foreach tile $tiles {
    set x_edge [expr {round(([dict get $tile_x [index_of $tile $tile_index_pattern]] - $macro_halo) * $dbu) - $endcap}]
    set used {}
    foreach iterm [$tile getITerms] {
        if {![string match win_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set path [transport_path [$iterm getNet]]
        if {![llength $path]} {
            error "No transport register drives [$tile getName]/[[$iterm getMTerm] getName]"
        }
        if {[[lindex $path 0] getPlacementStatus] eq "FIRM"} {
            error "[[lindex $path 0] getName] drives more than one tile pin"
        }
        # Not named width: the die's width is read again below, by the stage search.
        set path_width 0
        foreach inst $path {
            incr path_width [placed_width $inst]
        }
        set x [expr {($x_edge - $path_width) / $site * $site}]
        set y [expr {int([pin_center_y $iterm] / $row_height) * $row_step}]
        for {set step 1} {$y in $used || ![free_slot $y $x $x_edge]} {incr step} {
            set y [expr {$y + ($step % 2 ? $step : -$step) * $row_step}]
        }
        lappend used $y
        foreach inst $path {
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [placed_width $inst]
        }
        incr transport_count
    }
}
set left_over {}
foreach inst [$block getInsts] {
    if {[string match $transport_pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend left_over [$inst getName]
    }
}
if {[llength $left_over]} {
    error "Transport cells off the path to a tile pin: [lrange $left_over 0 9]"
}
puts "Transport registers placed: $transport_count"

# Stage registers
# A stage register is placed where the slacks of its two hops come out equal. Each
# side reaches, through logic, ports, the pins of tiles and SRAMs, other stage
# registers, and for a register of an end the middle of its fence; the farthest of
# these, counted in x and in the climb to the band, sets the side's wire. The slack
# that the logic of each side leaves without wire comes from the unplaced netlist,
# and each micron of repeated wire costs the stage wire delay, so a register moves
# toward the side whose logic is longer, and the stages of a pipe without logic
# settle at equal spacing. Each register then takes the free site nearest its point
# in the bands along the tiles, where it shares the rows only with taps and
# repeaters.
proc stage_ends {inst side} {
    global unit
    set ends {}
    set seen [dict create $inst 1]
    set pins [list [$inst findITerm [expr {$side eq "in" ? "D" : "QN"}]]]
    for {set depth 0} {$depth < 24 && [llength $pins]} {incr depth} {
        set next {}
        foreach iterm $pins {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend ends [list port $bterm]
            }
            foreach other [$net getITerms] {
                if {($side eq "in") != [$other isOutputSignal]} {
                    continue
                }
                set neighbour [$other getInst]
                if {[dict exists $seen $neighbour]} {
                    continue
                }
                dict set seen $neighbour 1
                set master [$neighbour getMaster]
                if {[$master isBlock]} {
                    lappend ends [list pin $other]
                } elseif {[regexp {^(DFF|SDF|ICG)} [$master getName]]} {
                    lappend ends [list inst $neighbour]
                } else {
                    foreach pin [$neighbour getITerms] {
                        if {($side eq "in") ? [$pin isInputSignal] : [$pin isOutputSignal]} {
                            lappend next $pin
                        }
                    }
                }
            }
        }
        set pins $next
    }
    return $ends
}

proc box_middle {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Rows of the bands, between the ends
set band_rows {}
set tile_low [expr {round($tile_y * $dbu)}]
set tile_high [expr {$tile_low + [$tile_cell getHeight]}]
set halo [expr {round($macro_halo * $dbu)}]
set band_low [expr {round($west_width * $dbu) + $halo}]
set band_high [expr {round(($width - $east_width) * $dbu) - $halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tile_low - $halo || [$box yMin] >= $tile_high + $halo} {
        lappend band_rows [list [$box yMin] [expr {max([$box xMin] + $endcap, $band_low)}] \
            [expr {min([$box xMax] - $endcap, $band_high)}]]
    }
}
if {![llength $band_rows]} {
    error "No rows in the bands along the tiles for the stage registers"
}

set band_heights {}
foreach side {south north} {
    set ys {}
    foreach row $band_rows {
        if {([lindex $row 0] < $tile_low) == ($side eq "south")} {
            lappend ys [lindex $row 0]
        }
    }
    if {[llength $ys]} {
        lappend band_heights [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }
}

set stages {}
dict for {inst found} $unit {
    if {$found eq "stage"} {
        lappend stages $inst
    }
}

proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e4}]
}

set stage_points [dict create]
set stage_links [dict create]
set stage_slacks [dict create]
foreach inst $stages {
    foreach side {in out} pin {D QN} {
        set points {}
        set links {}
        foreach end [stage_ends $inst $side] {
            lassign $end kind object
            switch $kind {
                port {
                    set box [[lindex [$object getBPins] 0] getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                pin {
                    lassign [$object getAvgXY] ok x y
                    lappend points [list $x $y]
                }
                inst {
                    set found [expr {[dict exists $unit $object] ? [dict get $unit $object] : ""}]
                    if {$found eq "stage"} {
                        lappend links $object
                    } elseif {$found in $end_units} {
                        lappend points [box_middle [lindex [dict get $fences [fence_of $found]] 0]]
                    } elseif {[$object isFixed]} {
                        set box [$object getBBox]
                        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
        dict set stage_points $inst $side [lsort -unique $points]
        dict set stage_links $inst $side [lsort -unique $links]
        dict set stage_slacks $inst $side [pin_slack [get_pins "[$inst getName]/$pin"]]
    }
}

# The wire of one side at x in the band at height y is max(x + a, b - x).
proc side_terms {points y} {
    set a -1e12
    set b -1e12
    foreach point $points {
        lassign $point px py
        set a [expr {max($a, abs($y - $py) - $px)}]
        set b [expr {max($b, abs($y - $py) + $px)}]
    }
    return [list $a $b]
}

proc hop_slack {slack terms x} {
    global stage_wire_delay dbu
    lassign $terms a b
    if {$a < -1e11} {
        return 1e9
    }
    return [expr {$slack - $stage_wire_delay * max($x + $a, $b - $x) / $dbu}]
}

set strip_middle [expr {round($width * $dbu / 2)}]
set target [dict create]
foreach inst $stages {
    dict set target $inst [list $strip_middle [lindex $band_heights 0] 0]
}
for {set round 0} {$round < 100} {incr round} {
    set moved 0
    foreach inst $stages {
        set best ""
        foreach y $band_heights {
            set terms {}
            foreach side {in out} {
                set points [dict get $stage_points $inst $side]
                foreach link [dict get $stage_links $inst $side] {
                    lappend points [lrange [dict get $target $link] 0 1]
                }
                lappend terms [side_terms $points $y]
            }
            set low $band_low
            set high $band_high
            while {$high - $low > 500} {
                set left [expr {$low + ($high - $low) / 3}]
                set right [expr {$high - ($high - $low) / 3}]
                set left_slack [expr {min([hop_slack [dict get $stage_slacks $inst in] [lindex $terms 0] $left], \
                    [hop_slack [dict get $stage_slacks $inst out] [lindex $terms 1] $left])}]
                set right_slack [expr {min([hop_slack [dict get $stage_slacks $inst in] [lindex $terms 0] $right], \
                    [hop_slack [dict get $stage_slacks $inst out] [lindex $terms 1] $right])}]
                if {$left_slack < $right_slack} {
                    set low $left
                } else {
                    set high $right
                }
            }
            set x [expr {($low + $high) / 2}]
            set slack [expr {min([hop_slack [dict get $stage_slacks $inst in] [lindex $terms 0] $x], \
                [hop_slack [dict get $stage_slacks $inst out] [lindex $terms 1] $x])}]
            if {$best eq "" || $slack > [lindex $best 2]} {
                set best [list $x $y $slack]
            }
        }
        set moved [expr {max($moved, abs([lindex $best 0] - [lindex [dict get $target $inst] 0]))}]
        dict set target $inst $best
    }
    if {$moved < $dbu} {
        break
    }
}
puts "Stage points settled after [expr {$round + 1}] rounds"

# The free spot of a row nearest to x: x itself or an edge of something taken
proc nearest_free {y low high x width} {
    global taken site
    set candidates [list $x]
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
        }
    }
    set best ""
    foreach candidate $candidates {
        set candidate [expr {max($low, min($high - $width, $candidate)) / $site * $site}]
        if {$candidate < $low || ![free_slot $y $candidate [expr {$candidate + $width}]]} {
            continue
        }
        if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
            set best $candidate
        }
    }
    return $best
}

set stage_groups [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages] {
    lassign [dict get $target $inst] x y
    set width [placed_width $inst]
    set best ""
    foreach row $band_rows {
        lassign $row row_y low high
        set spot [nearest_free $row_y $low $high [expr {$x - $width / 2}] $width]
        if {$spot eq ""} {
            continue
        }
        set cost [expr {abs($spot + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $spot $row_y]
        }
    }
    if {$best eq ""} {
        error "No free site in the bands for [$inst getName]"
    }
    lassign $best cost spot row_y
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $spot $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $spot [expr {$spot + $width}]]
    regsub {\$.*$} [$inst getName] {} group
    regsub {\\\[[0-9]+\\\]$} $group {} group
    dict lappend stage_groups $group [microns $spot]
}
foreach follower $followers {
    lassign $follower inst leader
    lassign [$leader getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $band_rows {
        lassign $row row_y low high
        set spot [nearest_free $row_y $low $high $x $width]
        if {$spot ne ""} {
            set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $spot $row_y]
            }
        }
    }
    lassign $best cost spot row_y
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $spot $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $spot [expr {$spot + $width}]]
}

puts "Cells placed beside their stage registers: [llength $followers]"
dict for {group xs} $stage_groups {
    puts [format "Stage %-45s %4d registers at %.1f to %.1f um" $group [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

file mkdir $report_dir
report_design_area
write_db $build_dir/floorplan.odb

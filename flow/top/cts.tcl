# floating_ffe clock tree: trunk, spine, station taps and the trees below them, then
# timing repair and legalization

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/backend.tcl
source flow/top/clock_balance.tcl

read_db $build_dir/placed.odb
read_top_liberty
read_sdc flow/top/func.sdc
set_asap7_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_asap7_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

find_stations

puts "Input port registers: [find_input_port_registers]"

# Scan chains by clock branch
# Global placement stitches each end's flops in strips of height, so that every chain
# ran through the word-queue slots of both taps, each slot on a gated branch of its
# own, and such links missed hold by up to 37 ps in run release-1. The chains are
# stitched again here, before the tree, one clock branch after another: a gate's
# registers, the input port registers, or a station's free registers. Each chain keeps
# its length, its ends and its tile chain.
proc clock_branch {inst} {
    global input_port_registers
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    if {[dict exists $input_port_registers [$inst getName]]} {
        return ports
    }
    return station[station_of $inst]
}

# The chain's next element on a net, through repair and hold buffers, and its pin: a
# flop's SI, a tile's scan input, or the input of the scan output port's buffer.
# A repair buffer on the way can also drive functional loads, so the restitch must
# move the element's own pin and never a buffer's input: moving the buffer's input
# took its functional loads with it, and in top-48 17 registers and one tile input
# fed from other flops (the sign-off's equivalence check found them).
proc chain_step {net} {
    global tile_master
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list $iterm $inst]
        }
        if {$master eq $tile_master && [string match scan_in* $pin]} {
            return [list $iterm tile]
        }
        if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
            set found [chain_step [[$inst findITerm Y] getNet]]
            if {[llength $found]} {
                return [expr {[lindex $found 0] eq "" ? [list $iterm port] : $found}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list "" port]
        }
    }
    return {}
}

# Each chain as the net that feeds its first flop, the pin that takes its last flop's
# output on to the chain's end, and its flops
proc scan_chains {} {
    global block scan_chain_count
    set chains {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set net $head
        set flops {}
        while {1} {
            set step [chain_step $net]
            if {![llength $step]} {
                error "Chain $chain breaks after [llength $flops] flops, at net [$net getName]"
            }
            lassign $step iterm next
            if {$next in {tile port}} {
                break
            }
            if {![llength $flops]} {
                set head [$iterm getNet]
            }
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        if {$iterm eq ""} {
            error "Chain $chain reaches its scan output without the port's buffer"
        }
        lappend chains [list $head $iterm $flops]
    }
    return $chains
}

proc branch_links {chains} {
    global dbu
    set links 0
    set crossing 0
    set gated 0
    set length 0
    set longest 0
    foreach chain $chains {
        set previous ""
        foreach inst [lindex $chain 2] {
            set branch [clock_branch $inst]
            lassign [$inst getLocation] x y
            if {$previous ne ""} {
                incr links
                set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
                incr length $distance
                set longest [expr {max($longest, $distance)}]
                if {$branch ne $previous} {
                    incr crossing
                    if {[string match *icg $branch] && [string match *icg $previous]} {
                        incr gated
                    }
                }
            }
            set previous $branch
            set previous_x $x
            set previous_y $y
        }
    }
    return [format "%d of %d links cross clock branches, %d of them between two gates; %.0f um of links, longest %.1f um" \
        $crossing $links $gated [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}]]
}

# A walk through flops in columns, up one and down the next, or in rows, whichever
# is shorter, begun at the end nearer a point. The channels' stations have their
# registers in the bands on both sides of a tile, where columns would cross the tile
# every time.
proc serpentine {points across along} {
    set low [tcl::mathfunc::min {*}[lmap point $points {lindex $point $across}]]
    set spread [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point $across}]] - $low}]
    set extent [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point $along}]] \
        - [tcl::mathfunc::min {*}[lmap point $points {lindex $point $along}]]}]
    set width [expr {max(1.0, sqrt(3.0 * max(1.0, double($spread) * $extent) / [llength $points]))}]
    set keyed {}
    foreach point $points {
        set lane [expr {int(([lindex $point $across] - $low) / $width)}]
        lappend keyed [list $lane [expr {$lane % 2 ? -[lindex $point $along] : [lindex $point $along]}] $point]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc walk_length {points} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
    }
    return $length
}

proc flop_walk {flops x y} {
    set points [lmap inst $flops {concat [list $inst] [$inst getLocation]}]
    set walk [serpentine $points 1 2]
    set rows [serpentine $points 2 1]
    if {[walk_length $rows] < [walk_length $walk]} {
        set walk $rows
    }
    lassign [lindex $walk 0] inst first_x first_y
    lassign [lindex $walk end] inst last_x last_y
    if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
        set walk [lreverse $walk]
    }
    return [lmap point $walk {lindex $point 0}]
}

set chains [scan_chains]
set scan_lines [list "Scan links as placed: [branch_links $chains]"]

# Chains 0 to 11 hold the west end's flops, 12 to 23 the east end's and 24 the APB
# side's. In each set the branches follow one another by their mean x, west to east,
# each walked from the end nearer the last flop before it, and the walk is cut into
# the chains' lengths as placed.
set old_nets {}
set west_chains [expr {3 * ($tile_count / 2)}]
foreach {first last} [list 0 [expr {$west_chains - 1}] $west_chains [expr {$apb_chain - 1}] $apb_chain $apb_chain] {
    set members [dict create]
    foreach chain [lrange $chains $first $last] {
        foreach inst [lindex $chain 2] {
            dict lappend members [clock_branch $inst] $inst
        }
    }
    set order {}
    dict for {branch flops} $members {
        lappend order [list $branch [mean [lmap inst $flops {lindex [$inst getLocation] 0}]]]
    }
    set walk {}
    lassign [[lindex $chains $first 2 0] getLocation] x y
    foreach entry [lsort -real -index 1 $order] {
        set part [flop_walk [dict get $members [lindex $entry 0]] $x $y]
        lassign [[lindex $part end] getLocation] x y
        lappend walk {*}$part
    }
    # The APB chain must not end on a synchronizer's first stage.
    while {[string match *sync*stage1* [[lindex $walk end] getName]]} {
        set walk [linsert [lrange $walk 0 end-1] 0 [lindex $walk end]]
    }

    # Every scan input is taken off its old link and put on the new one.
    foreach chain [lrange $chains $first $last] {
        lassign $chain previous tail flops
        foreach inst [lrange $walk 0 [llength $flops]-1] {
            set iterm [$inst findITerm SI]
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        lappend old_nets [[$tail getNet] getName]
        $tail disconnect
        $tail connect $previous
        set walk [lrange $walk [llength $flops] end]
    }
}

# Repair buffers of the old links that now drive nothing go, with their nets.
set removed 0
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            set driver [$iterm getInst]
        }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lappend old_nets [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
lappend scan_lines "Scan links restitched: [branch_links [scan_chains]]" \
    "Buffers of the old links removed: $removed"
puts [join $scan_lines \n]

# Links longer than the repair's wire length get their repeaters, as in global placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
# A link that crosses a tile gets its repeaters on the tile, where no row reaches
# within the legalizer's range (run top-44 stopped there on one).
puts "Cells moved off the tiles: [move_off_tiles]"

# Clock buffers of the trunk and spine, placed by hand
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_step [expr {round($row_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]

proc clock_buffer {name master_name x y input} {
    global db block dbu row_orient row_step core_bottom
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set row_y [expr {$core_bottom + round(($y * $dbu - $core_bottom) / $row_step) * $row_step}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] $row_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # A Verilog module has one namespace for its cells and wires, so the net takes
    # its own name.
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# SRAM and tile clock pins
# The tree builder would put the SRAMs and the tiles on a tree of their own, which
# clocks the SRAMs apart from the registers that feed them. The SRAMs' clock pins
# are taken off here and join the register tree once it is built, and so are the
# tiles' pins.
set clock_net [$block findNet clk]
set sram_clocks {}
set tile_clocks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $sram_master} {
        lappend sram_clocks $iterm
    } elseif {[$master getName] eq $tile_master} {
        lappend tile_clocks $iterm
    }
}
foreach iterm [concat $sram_clocks $tile_clocks] {
    $iterm disconnect
}
puts "Clock pins taken off the core clock: [llength $sram_clocks] of SRAMs, [llength $tile_clocks] of tiles"

# Clock gates
# A gate's branch ends later than the registers beside it by the gate and the
# branch's own tree, so its clock pin is taken off too and joins the tree that much
# earlier, once both are built.
set gate_clocks {}
set members [dict create]
foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_clocks $iterm
        $iterm disconnect
    } elseif {[dict exists $input_port_registers [[$iterm getInst] getName]]} {
        dict lappend members ports $iterm
    } else {
        dict lappend members [station_of [$iterm getInst]] $iterm
    }
}

# Trunk
# From the clock port on the west edge, one buffer beside the port and one at each
# station up to the middle one, which is the root of the spine.
set trunk_points [list [expr {double([[$block getCoreArea] xMin]) / $dbu + 1.0}]]
for {set index 0} {$index <= $root_index} {incr index} {
    lappend trunk_points [dict get [lindex $stations $index] x]
}
set net $clock_net
set count 0
set trunk [dict create]
foreach x $trunk_points {
    set net [clock_buffer clock_trunk_$count $spine_buffer $x $spine_y $net]
    if {$count} {
        dict set trunk [expr {$count - 1}] $net
    }
    incr count
}
set nodes [dict create $root_index $net]

# Spine
# Two arms run from the root, west and east, with one buffer at each station. Both
# ends are as many stations from the root, so the arms match by construction.
for {set index [expr {$root_index - 1}]} {$index >= 0} {incr index -1} {
    dict set nodes $index [clock_buffer clock_spine_[dict get [lindex $stations $index] name] $spine_buffer \
        [dict get [lindex $stations $index] x] $spine_y [dict get $nodes [expr {$index + 1}]]]
}
for {set index [expr {$root_index + 1}]} {$index < [llength $stations]} {incr index} {
    dict set nodes $index [clock_buffer clock_spine_[dict get [lindex $stations $index] name] $spine_buffer \
        [dict get [lindex $stations $index] x] $spine_y [dict get $nodes [expr {$index - 1}]]]
}

# Station taps
# Every station's registers and clock gates move from the port's net to a tap of
# their own, from which the tree builder makes the station's tree.
set tap_nets {}
for {set index 0} {$index < [llength $stations]} {incr index} {
    set station [lindex $stations $index]
    if {![dict exists $members $index]} {
        continue
    }
    set tap [clock_buffer clock_tap_[dict get $station name] $spine_buffer [dict get $station x] \
        [expr {$spine_y - 2 * $row_height}] [dict get $nodes $index]]
    foreach iterm [dict get $members $index] {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    puts [format "Station %-9s at %7.2f um: %5d clock pins" [dict get $station name] [dict get $station x] \
        [llength [dict get $members $index]]]
}
# The input port registers' tap hangs on the west station's node, beside its tap.
if {[dict exists $members ports]} {
    set station [lindex $stations 0]
    set tap [clock_buffer clock_tap_ports $spine_buffer [dict get $station x] [expr {$spine_y + 2 * $row_height}] \
        [dict get $nodes 0]]
    foreach iterm [dict get $members ports] {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    puts [format "Input ports at %7.2f um: %5d clock pins" [dict get $station x] [llength [dict get $members ports]]]
}

# Trees of the stations, the gated branches and the APB clock
# Every clock gate's output is listed, or the builder leaves it without a tree.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The stations' trees take no wider spacing: the global route of top-10 gave it up
# on one clock net after another in the crowded ends, a round of rip-up each.
clock_tree_synthesis -clk_nets [join [concat $tap_nets pclk $gated_nets] " "] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -dont_use_dummy_load \
    -apply_ndr none
report_cts

# Legal tree, with clocks propagated
# Each gate starts on its station's tap, where its branch's delay is measured.
detailed_placement
foreach iterm $gate_clocks {
    set station [lindex $stations [station_of [$iterm getInst]]]
    $iterm connect [[[$block findInst clock_tap_[dict get $station name]] findITerm Y] getNet]
}
read_top_constraints
estimate_parasitics -placement

# Clock pins far off in the bands
# The builder's upper-level buffers also drive the odd register in the strip's
# bands or at the far side of an end, up to 100 um away, and in run release-1 ten
# such clock pins stood at 71 to 124 ps of slew at TT against the limit of 60 ps.
# Every pin over the mark at the slow corner, or farther than the band distance from
# its driver, gets a buffer among it and its net's other pins nearby. The mark stays 20 ps
# under the limit, since the route added 15 ps at the worst pin of release-1. The
# global route can add more than that to a long leaf wire in the bands: in run
# clocks-2 a pin 50 um from its driver, under 40 ps here, read 55.3 ps at TT. The
# buffers are named as the builder's, so that the leaves' balance below pads them too.
proc clock_pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
}

set band_slew_mark 40.0
set band_distance 40.0
set slow_pins [dict create]
foreach pin [dict get [clock_sinks] register] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [lindex [sta::net_driver_pins [$pin net]] 0]
    lassign [$iterm getAvgXY] found x y
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {[clock_pin_slew $pin] > $band_slew_mark || $distance > $band_distance} {
        dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
}
set band_reach 15.0
set band_buffers 0
dict for {name slow} $slow_pins {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    while {[llength $slow]} {
        lassign [[lindex $slow 0] getAvgXY] found seed_x seed_y
        set cluster {}
        set rest {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $band_reach * $dbu} {
                lappend cluster $iterm
            } else {
                lappend rest $iterm
            }
        }
        set loads $rest
        set slow [lmap iterm $slow {if {$iterm in $cluster} continue; set iterm}]
        set xs [lmap iterm $cluster {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $cluster {lindex [$iterm getAvgXY] 2}]
        insert_buffer -load_pins [lmap iterm $cluster {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            -buffer_cell BUFx4_ASAP7_75t_R -location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]] \
            -buffer_name clkbuf_band_
        incr band_buffers
    }
}
estimate_parasitics -placement
set line "Band clock buffers for pins over $band_slew_mark ps at slow or $band_distance um from their driver: $band_buffers"
puts $line
lappend balance_lines $line

# Buffers of each station's own tree, which a gate or macro may join: never a net
# behind a gate, or of the APB clock
set station_buffers [dict create]
for {set index 0} {$index < [llength $stations]} {incr index} {
    set tap [$block findInst clock_tap_[dict get [lindex $stations $index] name]]
    if {$tap eq "NULL"} {
        continue
    }
    set pending [list [[$tap findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match clkbuf* [$inst getName]]} {
                dict set station_buffers [$inst getName] $index
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
}

# Registers behind each gate
find_gates [lmap iterm $gate_clocks {$iterm getInst}]

# Balance
# Arrivals are measured at the slow corner and evened out by buffers in front of a
# clock pin, which can only delay. First each station's leaves are brought to the
# station's median register, then every station's registers to the latest station's
# mean. The SRAMs' clock pins are brought to that mean too, and the tiles' pins to
# that mean less the tile's own insertion delay. A tile that cannot be tapped early
# enough delays the registers instead, up to the advance limit.

# Leaves
set by_group [dict create]
set by_leaf [dict create]
foreach entry [register_arrivals] {
    lassign $entry group driver time
    dict lappend by_group $group $time
    dict lappend by_leaf $driver $time
    dict set leaf_group $driver $group
}
set leaf_count 0
dict for {driver times} $by_leaf {
    if {[string match ICG* [[$driver cell] name]]} {
        continue
    } elseif {[string match clkbuf* [get_full_name $driver]]} {
        set pin [$driver find_pin A]
    } else {
        continue
    }
    set goal [median [dict get $by_group [dict get $leaf_group $driver]]]
    set count [expr {round(($goal - [mean $times]) / $padding_delay_guess)}]
    if {$count > 0} {
        pad leaf[incr leaf_count] $pin $count
    }
}
lappend balance_lines "Leaves padded to their station's or gate's median register: $leaf_count"
estimate_parasitics -placement

# Tile insertion delay
set tile_inside [tile_inside slow]
set line [format "Tile insertion delay: %.1f ps in the slow view, %.1f ps allowed for" \
    [tile_insertion_delay slow] $tile_inside]
puts $line
lappend balance_lines $line

# Target
# The tiles' pins can come no earlier than the spine at their station, and west of
# the root the trunk, which passes each station first.
set times [balance_arrivals]
set latest [tcl::mathfunc::max {*}[values_of $times station*]]
set earliest_tile 0.0
foreach iterm $tile_clocks {
    set index [lsearch $tiles [$iterm getInst]]
    set source [expr {[dict exists $trunk $index] ? [dict get $trunk $index] : [dict get $nodes $index]}]
    set driver [lindex [sta::net_driver_pins [sta::find_net [$source getName]]] 0]
    set earliest_tile [expr {max($earliest_tile, [clock_arrival $driver slow])}]
}
set wanted [expr {max(0.0, $earliest_tile + $macro_buffer_delay + $tile_inside - $latest)}]
if {[dict exists $times ports]} {
    set wanted [expr {max($wanted, [dict get $times ports] + $input_advance - $latest)}]
}
set raise [expr {min($wanted, $tile_advance_limit)}]
set target [expr {$latest + $raise}]
set line [format "Target %.1f ps: the latest station at %.1f ps, raised %.1f ps for the tiles and the input ports, which asked %.1f ps" \
    $target $latest $raise $wanted]
puts $line
lappend balance_lines $line
settle station*
settle ports

# Clock nets near a pin: the spine, the station's tap and the trunk at its station,
# and the nets of its station's tree whose buffer is within reach
proc clock_sources {index pin_x pin_y} {
    global trunk nodes stations block dbu macro_tap_reach station_buffers
    set sources [list [dict get $nodes $index]]
    set tap [$block findInst clock_tap_[dict get [lindex $stations $index] name]]
    if {$tap ne "NULL"} {
        lappend sources [[$tap findITerm Y] getNet]
    }
    if {[dict exists $trunk $index]} {
        lappend sources [dict get $trunk $index]
    }
    set reach [expr {$macro_tap_reach * $dbu}]
    dict for {name station} $station_buffers {
        if {$station != $index} {
            continue
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
            lappend sources [[$inst findITerm Y] getNet]
        }
    }
    return $sources
}

# The source net whose arrival is latest but no later than the goal, else the earliest
# The arrivals are read from the timing graph, which a buffer joined just before
# leaves out of date, so the graph is brought up to date first.
proc pick_source {sources goal} {
    sta::worst_slack -max
    set best ""
    set earliest ""
    foreach net $sources {
        set driver [lindex [sta::net_driver_pins [sta::find_net [$net getName]]] 0]
        if {$driver eq ""} {
            continue
        }
        set time [clock_arrival $driver slow]
        if {$time eq ""} {
            continue
        }
        if {$time <= $goal && ($best eq "" || $time > $best_time)} {
            set best $net
            set best_time $time
        }
        if {$earliest eq "" || $time < $earliest_time} {
            set earliest $net
            set earliest_time $time
        }
    }
    if {$best eq "" && $earliest eq ""} {
        error "No clock arrival on any of [llength $sources] source nets: [lmap net $sources {$net getName}]"
    }
    return [expr {$best ne "" ? [list $best $best_time] : [list $earliest $earliest_time]}]
}

# Gates
# Each gate moves to the clock net near it whose arrival comes closest below the
# target less its branch's delay, as measured on the station's tap. Padding in front
# of the gate then makes up the rest.
set times [balance_arrivals]
dict for {key gate} $gate_insts {
    set iterm [$gate findITerm CLK]
    if {![dict exists $times $key]} {
        continue
    }
    set branch [expr {[dict get $times $key] - [clock_arrival [dict get $gate_pins $key] slow]}]
    lassign [$iterm getAvgXY] found x y
    lassign [pick_source [clock_sources [station_of [$iterm getInst]] $x $y] [expr {$target - $branch}]] source
    $iterm disconnect
    $iterm connect $source
}
estimate_parasitics -placement
settle gate*

# Clock buffers of the SRAMs and tiles
# Each SRAM and tile clock pin gets a buffer of its own beside it, since its load is
# many registers' worth. The buffer joins the clock net near it whose arrival comes
# closest below the pin's goal, less the buffer's delay. Where the first guess
# of that delay was short, the buffer moves to an earlier net once it is measured.
# Padding in front of the buffer then makes up the rest.
set macro_pins [dict create]
proc join_clock {iterm key} {
    global balanced_pins padded_pins macro_pins tiles dbu spine_buffer macro_buffer_delay
    lassign [$iterm getAvgXY] found pin_x pin_y
    set index [expr {[string match tile* $key] ? [lsearch $tiles [$iterm getInst]] : [station_of [$iterm getInst]]}]
    set sources [clock_sources $index $pin_x $pin_y]
    lassign [pick_source $sources [expr {[goal_of $key] - $macro_buffer_delay}]] source source_time
    set output [clock_buffer clock_macro_$key $spine_buffer [expr {double($pin_x) / $dbu}] \
        [expr {double($pin_y) / $dbu}] $source]
    $iterm connect $output
    dict set balanced_pins $key [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict set padded_pins $key [sta::find_pin clock_macro_$key/A]
    dict set macro_pins $key [list $sources $source_time]
}

set count 0
foreach iterm $sram_clocks {
    incr count
    if {[[$iterm getMTerm] getName] eq "rclk"} {
        lappend read_clock_keys sram$count
    }
    join_clock $iterm sram$count
}
foreach iterm $tile_clocks {
    join_clock $iterm tile[lsearch $tiles [$iterm getInst]]
}
estimate_parasitics -placement

set moved 0
set times [balance_arrivals]
dict for {key entry} $macro_pins {
    lassign $entry sources source_time
    set delay [expr {[dict get $times $key] - $source_time}]
    if {[dict get $times $key] > [goal_of $key] + $balance_tolerance} {
        lassign [pick_source $sources [expr {[goal_of $key] - $delay}]] source
        set input [$block findInst clock_macro_$key]
        [$input findITerm A] disconnect
        [$input findITerm A] connect $source
        incr moved
    }
}
lappend balance_lines "Macro clock buffers moved to an earlier net once measured: $moved"
estimate_parasitics -placement
settle sram*
settle tile*

# Legal padding, then the last corrections
detailed_placement
estimate_parasitics -placement
settle station*
settle ports
settle gate*
settle sram*
settle tile*
detailed_placement
estimate_parasitics -placement
lappend balance_lines "Clock padding: [tcl::mathop::+ 0 {*}[lmap {key names} $padding {llength $names}]] x $padding_buffer"
set tree_lines [concat [skew_summary slow] [skew_summary fast]]
puts [join $tree_lines \n]

# Scan links that still join two clock branches: the capture flop's clock less the
# launch flop's at the fast corner, and the hold slack at the scan input, before repair
proc crossing_link_summary {} {
    global apb_chain
    sta::worst_slack -max
    set skews {}
    set slacks {}
    set index 0
    foreach chain [scan_chains] {
        set clock [expr {$index == $apb_chain ? "pclk" : "clk"}]
        incr index
        set previous ""
        foreach inst [lindex $chain 2] {
            set branch [clock_branch $inst]
            if {$previous ne "" && $branch ne $previous_branch} {
                set launch [clock_arrival [sta::find_pin [$previous getName]/CLK] fast $clock]
                set capture [clock_arrival [sta::find_pin [$inst getName]/CLK] fast $clock]
                lappend skews [expr {$capture - $launch}]
                lappend slacks [get_property [sta::find_pin [$inst getName]/SI] slack_min]
            }
            set previous $inst
            set previous_branch $branch
        }
    }
    if {![llength $skews]} {
        return [list "Scan links across clock branches: none"]
    }
    return [list [format "Scan links across clock branches: %d, capture less launch at fast %.1f to %.1f ps, hold slack %.1f ps at worst" \
        [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [tcl::mathfunc::min {*}$slacks]]]
}
set link_lines [crossing_link_summary]
puts [join $link_lines \n]

# Repair
# Hold is repaired at both corners, the fast one binding. Setup repair may swap the
# hand-placed clock buffers to a faster Vt, which in run clocks-2 put the clock's mean
# at SS 150 ps earlier than balanced, so they go back to RVT before hold is repaired.
# Barring that cell's faster Vts with set_dont_use did not stop the swaps (run clocks-4).
if {![info exists ::env(SKIP_SETUP_REPAIR)]} {
    repair_timing -setup -setup_margin $setup_margin
}
set restored 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_(trunk|spine|tap|macro)_} [$inst getName]] && ![string match *_R $master]} {
        $inst swapMaster [$db findMaster [regsub {_[A-Z]+$} $master _R]]
        incr restored
    }
}
lappend balance_lines "Hand-placed clock buffers set back to RVT after setup repair: $restored"
estimate_parasitics -placement
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
puts "Cells moved off the tiles: [move_off_tiles]"
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect

write_db $build_dir/cts.odb

estimate_parasitics -placement
set slews [lsort -real -decreasing -index 0 [lmap pin [dict get [clock_sinks] register] {
    list [clock_pin_slew $pin] [get_full_name $pin]
}]]
set over [llength [lmap entry $slews {if {[lindex $entry 0] <= 60.0} break; set entry}]]
set slew_line [format "Register clock pins over 60 ps at slow: %d, worst %.1f ps at %s" $over {*}[lindex $slews 0]]
write_stage_report cts [concat $scan_lines $balance_lines $link_lines [list $slew_line] [sram_hold_summary] \
    [group_summary] [hold_cell_summary] [skew_summary slow] [skew_summary fast]]
report_clock_skew -setup -scenes slow -digits 1 >> $report_dir/cts.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts.rpt

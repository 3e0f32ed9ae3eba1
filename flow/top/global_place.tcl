# floating_ffe global placement, scan chains, port buffers and electrical repair

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/capacity.tcl

read_db $build_dir/pdn.odb
read_top_liberty
read_sdc flow/top/func.sdc
set_asap7_parasitics
set_asap7_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "Unconstrained endpoints or unclocked registers in the synthesized top"
}

# Synthesis buffers
# The resizer rebuilds buffering from placement, so the netlist's own buffers go first.
remove_buffers

# Placement
# The tiles and SRAMs are fixed, and so are the transport registers beside the
# tiles and the stage registers in the bands. The ends run well above the top's
# overall utilization, since the channels and bands hold little, so the target
# density is set from the ends. One timing-driven reweighting, at 30% overflow, is
# enough here: most of the failing paths are set by logic depth, not by placement.
# The placement is also routability-driven, on the global router's capacity as the
# route will see it: at a target of 0.72 without it, the SRAM block's cells packed
# between the middle columns and left its west side and the schedulers' part empty,
# and the global route of top-12 and top-13 overflowed there.
set_routing_capacity
global_placement -timing_driven -timing_driven_net_reweight_overflow 30 \
    -routability_driven -density $place_density -keep_resize_below_overflow 0

# Scan chains
# Chains 0 to 23 hold the core flops and chain 24 the APB side's, so no chain mixes
# clocks. Core chain i runs from scan_in[i] on the east edge through a share of one
# end's flops, then chain i mod 3 of tile i/3, and leaves the tile for scan_out[i].
# The chains of the western tiles take the west end's flops and those of the eastern
# tiles the east end's, so no link between two flops crosses the strip (such links
# missed the SI pin's setup by 154 ps after the tree of top-11). Each end's flops
# are split by height into equal shares, share 0 at the south, and a share is
# walked in columns, up one column and down the next. The column width that minimises the wire of such a walk is about
# sqrt(3 A / n) for n flops spread over an area A.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc clock_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set core_west {}
set core_east {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    switch -- [clock_port [[$inst findITerm CLK] getNet]] {
        clk {
            if {[lindex $entry 1] < $die_width / 2} {
                lappend core_west $entry
            } else {
                lappend core_east $entry
            }
        }
        pclk {
            lappend apb_flops $entry
        }
        default {
            error "No clock port found for [$inst getName]"
        }
    }
}

proc column_order {flops} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
        * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set column_width [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc shares {flops count} {
    set flops [lsort -real -index 2 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set found {}
    for {set index 0} {$index < $count} {incr index} {
        lappend found [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    }
    return $found
}

# Each scan input is taken off its tie cell or own output and put on the chain.
proc stitch {previous iterm} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
}

proc end_chain {previous chain} {
    set block [ord::get_db_block]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers [$tied getITerms]
        if {[llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $drivers 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

proc walk {previous flops} {
    foreach inst $flops {
        stitch $previous [$inst findITerm SI]
        set previous [[$inst findITerm QN] getNet]
    }
    return $previous
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        regexp $tile_index_pattern [$inst getName] -> index
        dict set tiles $index $inst
    }
}

set core_chains [expr {$scan_chain_count - 1}]
set west_chains [expr {3 * ($tile_count / 2)}]
set west_shares [shares $core_west $west_chains]
set east_shares [shares $core_east [expr {$core_chains - $west_chains}]]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tile [dict get $tiles [expr {$chain / 3}]]
    set tile_chain [expr {$chain % 3}]
    if {$chain < $west_chains} {
        set members [column_order [lindex $west_shares $chain]]
    } else {
        set members [column_order [lindex $east_shares [expr {$chain - $west_chains}]]]
    }
    if {[llength $members] > $scan_chain_max_length} {
        error "Chain $chain holds [llength $members] top flops, over $scan_chain_max_length"
    }
    set previous [walk [port_net "scan_in\[$chain\]"] $members]
    stitch $previous [$tile findITerm "scan_in\[$tile_chain\]"]
    set tile_out [$tile findITerm "scan_out\[$tile_chain\]"]
    set previous [$tile_out getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$tile getName]_scan_out_$tile_chain"]
        $tile_out connect $previous
    }
    end_chain $previous $chain
    puts "Chain $chain: [llength $members] top flops, then [$tile getName] chain $tile_chain"
}

# The APB chain must not end on a synchronizer's first stage, whose capture is
# not reliable at the tester.
set members [column_order $apb_flops]
while {[string match *sync*stage1* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
}
set previous [walk [port_net "scan_in\[$apb_chain\]"] $members]
end_chain $previous $apb_chain
puts "Chain $apb_chain: [llength $members] APB flops"

# Port buffers
# Every switching port gets its own buffer. buffer_ports leaves out the ports held by
# case analysis, so the two test controls get theirs by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en test_mode} {
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Electrical and timing repair
# repair_design passes over nets held constant by case analysis, so scan_en and
# test_mode are freed while it runs to get their buffer trees for slew and
# capacitance.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# The landing checks stop short of setup repair, which takes most of this stage's time
# and changes none of what they judge (constraints, supplies, placement legality).
if {![info exists ::env(SKIP_SETUP_REPAIR)]} {
    repair_timing -setup
}

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build_dir/global_place.odb

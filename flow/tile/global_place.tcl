# farrow_tile global placement, scan chains, port buffers and repair

source flow/tile/settings.tcl
source flow/common/asap7.tcl

read_db $build_dir/pdn.odb
read_asap7_liberty
read_sdc flow/tile/func.sdc
set_asap7_parasitics
set_asap7_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "Unconstrained endpoints or unclocked registers in the synthesized tile"
}

# Synthesis buffers
# The resizer rebuilds buffering from placement, so the netlist's own buffers go first.
remove_buffers

# Placement
# A target density a little above the utilization spreads the cells evenly, which
# leaves routing room around the many pins on both edges. The placer's own timing
# repairs are not kept: made while the cells still overlap, they added about 15% of
# area in buffers. The repairs below work on the final placement instead. The
# landing checks, which skip setup repair, also place without timing, since they
# judge only constraints, supplies and legality.
set timing_driven [expr {[info exists ::env(SKIP_SETUP_REPAIR)] ? {} : {-timing_driven}}]
global_placement {*}$timing_driven -density [expr {$utilization + 0.07}] -keep_resize_below_overflow 0

# Scan chains
# The flops are split by height into equal chains, chain 0 at the south, so each
# chain starts near its scan_in pin on the west edge. Within a chain the flops are
# visited in columns from west to east, up one column and down the next, which ends
# near scan_out on the east edge. The column width that minimises the wire of such a
# walk is about sqrt(3 A / n) for n flops spread over an area A.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
set flops [lsort -real -index 2 $flops]
set chain_length [expr {int(ceil(double([llength $flops]) / $scan_chain_count))}]
if {$chain_length > $scan_chain_max_length} {
    error "[llength $flops] flops need chains of $chain_length, over $scan_chain_max_length"
}

proc column_order {flops column_width} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set area [expr {$die_width * $die_height / $scan_chain_count}]
    set column_width [expr {sqrt(3.0 * $area / [llength $members])}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst [column_order $members $column_width] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low. The tie cell goes with the old connection.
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
    puts "Chain $chain: [llength $members] flops"
}

# Port buffers
# Every switching port gets its own buffer, so the top sees one small load per pin and
# the inside wiring stays off the port.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer here.
set scan_enable [$block findBTerm scan_en]
set box [$scan_enable getBBox]
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_en_input -net_name scan_en_buffered \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]

# Electrical and timing repair
# repair_design strings long chains of buffers on nets with hundreds of loads, such as
# the fraction and gain that each tap shares across its phases. Setup is therefore
# repaired here, ahead of legalization, rather than judged on those chains.
# repair_design passes over nets held constant by case analysis, so scan_en is freed
# while it runs to get its buffer tree for slew and capacitance.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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

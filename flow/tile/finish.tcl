# farrow_tile fill, final database, netlists, parasitics and supply feed points

source flow/tile/settings.tcl
source flow/common/asap7.tcl
source flow/tile/backend.tcl

# The Vt recovery hands in its own database (FINISH_SOURCE=vt).
set source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "eco"}]
read_db $build_dir/$source.odb
read_asap7_liberty
read_tile_constraints
file mkdir $report_dir

# Fill
# Plain fillers only: the kit's decap cells carry M1 inside, which can clash with
# the router's M1 pin access once the tile is routed. A gap takes the filler of its
# neighbours' Vt, so all three flavours are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Supplies
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Final database
# Written ahead of extraction, which drops the router's patches from the session.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Netlists
# The logical netlist leaves out taps and fill; the one with supplies keeps every cell.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc -no_timestamp $build_dir/final.sdc

# Parasitics
# The kit has one set of extraction rules, so every corner's file holds the same
# extraction. Each corner reads its own file, as the top will.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# Supply feed points
# The top joins our M5 supply straps from its M8 rows by via stacks, one wherever a
# row crosses a strap of its own net. Each row has its VSS strap centred at the row
# offset and its VDD strap one strap width and one spacing (equal to the width) above
# it, repeated at the row pitch, counted from the top's core origin, on which the
# tile stands. The sign-off drop analysis feeds the tile at exactly these points.
set top_settings [interp create]
$top_settings eval {source flow/top/settings.tcl}
set row_pitch [$top_settings eval {set stack_row_pitch}]
set row_offset [$top_settings eval {set stack_row_offset}]
set row_strap_width [$top_settings eval {set m8_strap_width}]
interp delete $top_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set feed_lines [list "# Supply feed points of farrow_tile, where the top's via stacks land on its M5 straps." \
    "# Written by flow/tile/finish.tcl from the routed database; do not edit." "" {[power]}]
set feed_counts {}
foreach net {VDD VSS} row_shift [list [expr {2 * $row_strap_width}] 0.0] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer && [$box getDY] > [$box getDX]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    set points [dict create]
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x low high
        for {set y [expr {$row_offset + $row_shift}]} {$y < $height} {set y [expr {$y + $row_pitch}]} {
            if {$y >= $low && $y <= $high} {
                dict set points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y] 1
            }
        }
    }
    set points [dict keys $points]
    if {![llength $points]} {
        error "No top via stack lands on a $supply_pin_layer strap of $net"
    }
    lappend feed_counts "$net [llength $points] points on [llength $straps] straps"
    lappend feed_lines "sources.$net = \[" "    [join $points ",\n    "]," "\]"
}
set channel [open $build_dir/power_sources.toml w]
puts $channel [join $feed_lines \n]
close $channel

# Reports
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.rpt]
write_stage_report final [concat \
    [list "Supply feed points: [join $feed_counts {, }]" \
        "Nets with antenna violations: $antenna_nets"] \
    [clock_summary]]

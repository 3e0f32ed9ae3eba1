# floating_ffe fill, final database, netlists, parasitics, bumps and supply drop

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/views.tcl
source flow/top/backend.tcl

read_db $build_dir/eco.odb
read_top_liberty
read_top_constraints
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names
# A Verilog module has one namespace for its cells and wires. The clock tree of
# runs up to top-14 named each of its own buffers after the net it drives, which
# the sign-off's netlist reader refuses, so such a cell takes the suffix _cell.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        if {[$block findInst ${name}_cell] ne "NULL" || [$block findNet ${name}_cell] ne "NULL"} {
            error "Cannot rename $name: ${name}_cell is taken"
        }
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "Cells renamed apart from a net of the same name: $renamed"

# Fill
filler_placement $fill_cells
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
# extraction. Each corner reads its own file, as the chip will.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# Bumps
# The chip's bumps stand on a square grid from the block's origin, VDD and VSS in a
# checkerboard, each column over a pair of M9 straps. A bump feeds the M9 strap of
# its net under its pad, at points along the strap across the pad.
set m9_straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend m9_straps $net [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
        }
    }
    dict set m9_straps $net [lsort -real -unique [dict get $m9_straps $net]]
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set first_pair [expr {([lindex [dict get $m9_straps VDD] 0] + [lindex [dict get $m9_straps VSS] 0]) / 2}]

set bumps {}
for {set column 0} {$first_pair + $column * $bump_pitch < $die_width} {incr column} {
    set x [expr {$first_pair + $column * $bump_pitch}]
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
        set y [expr {($row + 0.5) * $bump_pitch}]
        lappend bumps [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y]
    }
}

set source_lines [list "# Bumps of floating_ffe on a $bump_pitch um grid, $bump_size um pads." \
    "# Written by flow/top/finish.tcl from the final database." "" {[power]}]
set bump_counts {}
foreach net {VDD VSS} {
    set points {}
    set locations {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        lappend locations [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_size [expr {$net eq "VDD" ? 0.63 : 0.0}]]
        foreach strap [dict get $m9_straps $net] {
            if {abs($strap - $x) <= $bump_size / 2} {
                foreach offset {-0.375 0 0.375} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset * $bump_size}]]
                }
            }
        }
    }
    if {![llength $points]} {
        error "No $net bump lands on an M9 strap of its net"
    }
    set channel [open $build_dir/bumps_$net.loc w]
    puts $channel [join $locations \n]
    close $channel
    lappend bump_counts "$net [llength $locations] bumps, [llength $points] points"
    lappend source_lines "sources.$net = \[" "    [join $points ",\n    "]," "\]"
}
set channel [open $build_dir/power_sources.toml w]
puts $channel [join $source_lines \n]
close $channel

# Supply drop
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021):
# they take the extraction rules' values. Each SRAM draws the specification's 5 mW.
# The tiles' own power is not known here, so this drop covers the top's cells and
# SRAMs only and is an estimate; sign-off adds the tiles' power from their own runs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.005
    }
}
set drop_lines {}
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps_$net.loc \
        -voltage_file $report_dir/drop_$net.csv
    set text [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE]+)\s*V} $text -> worst]} {
        error "No worst drop in the analysis of $net"
    }
    lappend drop_lines [format "Drop on %s at slow with the bumps, top cells and SRAMs only: %.2f mV, %.2f%% of 0.63 V" \
        $net [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}

# Reports
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.rpt]
write_stage_report final [concat \
    [list "Bumps: [join $bump_counts {, }]" "Nets with antenna violations: $antenna_nets"] \
    $drop_lines [sram_hold_summary] [tile_scan_hold_summary] [skew_summary slow] [skew_summary fast]]

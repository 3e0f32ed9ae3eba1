# floating_ffe routing capacity for the global router, which global placement
# (routability-driven), global route and the repair before detailed route share

# The platform's adjustment on every layer. A region adjustment over the tiles was
# tried to free M6 and M7 there, but it took capacity away instead (M6 derated by
# 44.8% with it against 27.6% without, with GRT-0114 underflow warnings).
set routing_adjustment 0.25
# M6 is the only horizontal layer over the tiles, and no pin lies on it, so it keeps
# less in reserve for pin access. The probe of run top-8 had 1,034 nets crossing tile
# 0 on M6 against about 1,000 tracks left by the platform's adjustment there.
set m6_adjustment 0.10
# The global router takes half of M6 away wherever the layer below is blocked, as
# over the tiles, since a via there would be wide enough to block a neighbour track
# (its transition-layer rule). Nets only cross the tiles on M6, with no via over
# them, so that half is given back: M6 is raised everywhere by the inverse of the
# share the router keeps, and lowered again outside the tiles, which leaves the M6
# adjustment above on both.
set m6_router_share 0.5

# Boxes of the tiles in database units, {xMin yMin xMax yMax} each
proc tile_boxes {} {
    global tile_master
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        error "No tile in the database"
    }
    return $boxes
}

# Routing capacity for the global router
# Every layer keeps the platform's adjustment and M6 its own. Over the tiles the
# router keeps only m6_router_share of M6, so M6 is raised by its inverse and then
# lowered outside the tiles (ends, bands and channels) to leave the same reserve
# there as over the tiles. The regions stop a micron short of the die's east edge,
# beyond whose last column of cells there is no edge to lower.
proc set_routing_capacity {} {
    global tile_master min_routing_layer max_routing_layer routing_adjustment \
        m6_adjustment m6_router_share
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    set_global_routing_layer_adjustment M6 [expr {1 - (1 - $m6_adjustment) / $m6_router_share}]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tiles [lsort -integer -index 0 [tile_boxes]]
    set die [$block getDieArea]
    set east_edge [expr {[$die xMax] - $dbu}]
    lassign [lindex $tiles 0] first_x tile_y0 - tile_y1
    set last_x [lindex $tiles end 2]
    set regions [list \
        [list [$die xMin] [$die yMin] $first_x [$die yMax]] \
        [list $last_x [$die yMin] $east_edge [$die yMax]] \
        [list $first_x [$die yMin] $last_x $tile_y0] \
        [list $first_x $tile_y1 $last_x [$die yMax]]]
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        lappend regions [list [lindex $west 2] $tile_y0 [lindex $east 0] $tile_y1]
    }
    # A region lowers every global-routing cell that it touches. The cells that
    # straddle a tile's edge are partly over the tile, where the router has already
    # halved M6, so a region that reached into them lowered M6 there twice: in run
    # top-39 the column of cells on tile 0's west edge kept a capacity of 1 and held
    # 1,025 edges of overflow, and the cells on the tiles' edges 1,186 in all.
    # Each region therefore stops at the last cell boundary clear of the tiles.
    set outside [expr {1 - $m6_router_share}]
    set supply_regions 0
    set cell [gcell_size]
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        # A bound on a cell boundary takes in the cell beyond it too, so the
        # bounds stand one database unit inside the boundary.
        set x0 [expr {$x0 == [$die xMin] ? $x0 : int(ceil(double($x0) / $cell)) * $cell + 1}]
        set x1 [expr {$x1 == $east_edge ? $x1 : int(floor(double($x1) / $cell)) * $cell - 1}]
        set y0 [expr {$y0 == [$die yMin] ? $y0 : int(ceil(double($y0) / $cell)) * $cell + 1}]
        set y1 [expr {$y1 == [$die yMax] ? $y1 : int(floor(double($y1) / $cell)) * $cell - 1}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            error "Capacity region $region has no whole global-routing cell"
        }
        set_global_routing_region_adjustment [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] \
            -layer M6 -adjustment $outside
    }

    # Supply rows over the tiles
    # The M5-M6 vias of the tiles' stacks block M6 across the full width of each M8
    # supply row at every strap of a tile, 2.976 um apart, so no net can run along a
    # row there. The router saw free tracks between the vias and left nets in the
    # rows, which gave most of the overflow over the tiles (run top-48).
    foreach tile $tiles {
        lassign $tile x0 - x1 -
        set x0 [expr {int(ceil(double($x0) / $cell)) * $cell + 1}]
        set x1 [expr {int(floor(double($x1) / $cell)) * $cell - 1}]
        # A full adjustment closes only the cells inside a region and leaves its
        # first and last row and column as they were, so each region reaches into
        # the middle of the cells beyond the ones to close, which are those that a
        # row covers by at least half.
        foreach row [m8_rows_over $tile] {
            lassign $row y0 y1
            set y0 [expr {(round(double($y0) / $cell) - 1) * $cell + $cell / 2}]
            set y1 [expr {round(double($y1) / $cell) * $cell + $cell / 2}]
            set_global_routing_region_adjustment [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] \
                -layer M6 -adjustment 1.0
            incr supply_regions
        }
    }
    puts "M6 closed over the tiles in $supply_regions supply-row regions"
    return [llength $regions]
}

# Y ranges of the M8 supply straps that cross a tile box {xMin yMin xMax yMax}
proc m8_rows_over {tile} {
    lassign $tile x0 y0 x1 y1
    set rows {}
    foreach name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"
                    && [$box xMin] <= $x0 && [$box xMax] >= $x1
                    && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend rows [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    if {![llength $rows]} {
        error "No M8 supply row crosses the tile at $tile"
    }
    return $rows
}

# Side of a global-routing cell in database units. The router lays its cells from
# the die's origin, and global_route.tcl checks the grid it made against this.
proc gcell_size {} {
    global gcell_size
    return [expr {round($gcell_size * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Corners of the SRAM block
# The bands beyond the north and south SRAM rows, and the input registers' strip
# beside those rows, hold nearly all of the router's violations (release-1: 10,362
# in the north-west, 2,846 in the south-west), mostly pin access on M2 to M5.
# Cells placed there get padding on each side at the first legalization, which
# spreads them into the free sites nearby. The padding lasts for that session only.
# Set again at the clock tree's legalization (run top-30), it left the north-west
# corner with more overflow, not less.
proc pad_block_corners {} {
    global sram_master sram_pin_channel corner_padding
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set block_end 0
    set north_row 0
    set south_row [[$block getCoreArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set box [$inst getBBox]
        set block_end [expr {max($block_end, [$box xMax] + round($sram_pin_channel * $dbu))}]
        set north_row [expr {max($north_row, [$box yMin])}]
        set south_row [expr {min($south_row, [$box yMax])}]
    }
    set corner_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < $block_end && ($y >= $north_row || $y < $south_row)} {
            lappend corner_cells [string map {[ \\[ ] \\]} [$inst getName]]
        }
    }
    set corner_insts [get_cells $corner_cells]
    set_placement_padding -instances $corner_insts -left $corner_padding -right $corner_padding
    puts "Corner cells padded by $corner_padding sites a side: [llength $corner_insts]"
}

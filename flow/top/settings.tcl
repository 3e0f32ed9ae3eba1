# floating_ffe implementation settings, shared by the stages and the floorplan check

set design floating_ffe
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/floating_ffe"}]
set report_dir $build_dir/reports

# Macro views
set tile_master farrow_tile
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "build/farrow_tile/farrow_tile.lef"}]
set tile_lib_slow [expr {[info exists ::env(TILE_LIB_SLOW)] ? $::env(TILE_LIB_SLOW) : "build/farrow_tile/farrow_tile_slow.lib"}]
set tile_lib_fast [expr {[info exists ::env(TILE_LIB_FAST)] ? $::env(TILE_LIB_FAST) : "build/farrow_tile/farrow_tile_fast.lib"}]
set sram_master fakeregfile_64x64

# Floorplan
set utilization 0.52
set die_aspect 5.0
set row_height 0.27
set tile_count 8
set channel_width 3.024
set channel_limit 10.0
set sram_columns 4
set sram_pin_channel 4.0
set macro_halo 0.432
set edge_register_strip 6.0
# Rows of SRAMs, counted from the north, that stand one strap pitch further east,
# which widens the input strip beside them from 3.8 to 8.7 um. None does. With all
# three, the strip's overflow cleared at the global route (run top-34: 1 edge
# against 979 in top-33), but the block's fence then ended at 65.33 um and left the
# west fence 13.7 um for the rotators at 76%, where the detailed router left 10,735
# violations (run top-51n). With none, the block's fence and the west fence share
# that strap pitch (53% and 60% at synthesis), and the router leaves 2,184, most of
# them in the north-west corner of the narrow strip (run top-53). The north row
# alone moved the overflow to the south rows of the last column (runs top-31 and
# top-54).
set wide_strip_rows 0
# The outline takes the smallest band step at which the ends hold their cells at
# this density. At 0.62 the rebuilt scheduler's 62.2% took one step more, which left
# the top at 47.3% placed (run top-11) against 52% +- 3. The registered read address
# brought the ends to 62.7%, and at 0.625 the outline grew to 799.2 x 159.84 um,
# over the die-area goal of 126,060 um2, so the ends may stand at 0.63.
set end_utilization 0.63
# The placer's target density: above the fences' utilization at synthesis (SRAM
# block 52%, west 56%, east 62.5%), so that each fence's cells spread over it.
set place_density 0.66
# Sites of padding a side for cells in the SRAM block's outer bands at legalization
set corner_padding 1

# Units by instance name
# Stage registers are the flops of the pipes that cross the strip. Each is placed
# where its hops come out equal, so a stage pattern wins over an end's.
set tile_index_pattern {([0-9]+)[^0-9]*$}
set sram_index_pattern {([0-9]+)[^0-9]+([0-9]+)[^0-9]*$}
set transport_pattern {u_transport[0-9]*}
set stage_units {u_control.configuration.load_* u_control.configuration.lms_phase* u_control.core_reset_sync.*
    u_update_transport* u_update_west* u_live_pipe* u_tag_line*}
set stage_followers {u_control.core_reset_sync.stage2*}
# Delay of a repeated wire at the placement estimate, ps per um
set stage_wire_delay 0.9
set block_units {u_buffer* taps*queue*}
set scheduler_units {u_scheduler*}
set west_units {taps* main_word*}
set east_units {u_control* out_data* out_valid* regressor_* main_valid*}
set channel_units $transport_pattern

# The SRAM block's fence runs past the last SRAM column by the width that holds
# the schedulers' cells at this utilization.
set scheduler_utilization 0.6

# Repair
# A long wire with a single load stays under the slew limit unbuffered, as do the
# main-path bits that run 600 um to the far tiles, so electrical repair splits every
# wire at this length (um).
set max_wire_length 150

# Layers
set pin_layer M4
set min_routing_layer M2
set max_routing_layer M7
set supply_layers {M8 M9}
set over_tile_adjustment 0.1
# Side of the global router's cells (um) on this kit's tracks
set gcell_size 0.57

# Pins
# The east end's last M5 strap pair runs along the east edge, and its via stacks put an
# M4 pad on every rail 8 nm short of the pins. A pin track nearer a rail than this
# (pad and wire half-heights and the M4 spacing) leaves the pin's wire no legal way
# west, so pins on these sides take the nearest track clear of the rails.
set pin_rail_clearance 0.048
set rail_clear_sides {east}

# Power grid
# The M5 straps of the top's own rows come 18 to a tile pitch, 4.46 um apart.
set m5_straps_per_tile_period 18
# Rows of via stacks join the M8 straps to the tiles' M5 supply straps.
set stack_row_pitch 28.0
set stack_row_offset 7.0
set m8_strap_width 0.544
set tile_stack_cut_rows 3
# M8 and M9 carry no signals, so their straps are as wide as the spacing rules let a
# row keep its 0.544 um gap (under 1.0 um wide) and M9 keep 1.0 um between straps.
set m8_row_width 0.99
set m9_strap_width 1.7
set m9_strap_pitch 5.4
# Grid over each SRAM: four strap pairs across its 8.36 um
set sram_m5_width 0.216
set sram_m5_pitch 2.09

# Scan
set scan_chain_count 25
set apb_chain 24
set scan_chain_max_length 2048

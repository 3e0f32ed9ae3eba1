# floating_ffe, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 903 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift and test mode are off for the whole of functional operation, which
# also keeps the reset bypass of the synchronizers out of the timed paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its cells take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Sample and result ports (clk)
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 360 [get_ports {adc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_data[*]}]
set_input_delay {*}$outside -max 405 [get_ports {main_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {main_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports {err_sign[*] err_valid}]
set_input_delay {*}$outside -min 0 [get_ports {err_sign[*] err_valid}]
set_output_delay {*}$outside -max 405 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

# APB ports (pclk)
set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# In function the chains carry nothing that a register captures or the outside
# samples. scan_in only reaches scan inputs, which scan_en at 0 leaves untimed,
# and scan_out is timed from the last flop of its chain. They take the budget of
# the error inputs, half a period outside, so that a path that does exist here is
# timed against a real limit. Chains 0 to 23 shift on clk and chain 24 on pclk,
# whose ports take the APB budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 450 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 450 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[24]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[24]}]

# The chains enter every tile from a flop of the top that may stand the strip's
# length away. A tile's chain takes scan_in only while scan_en is high, which this
# mode holds low, but the tile's timing view carries no such condition, so the
# setup of these hops is cut here and the shift mode times it. Their hold stays.
# Many hops start at a flop behind one of the top's clock gates, which has no
# clock in shift, so this mode is the only one that times their hold. The clock
# and data paths are the same in both modes. Before the chains are stitched the
# tiles' scan inputs are tied, and there is no path to cut.
set tile_scan_inputs [get_pins {u_tile*/scan_in[*]}]
set stitched 0
foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $tile_scan_inputs] -filter "direction == output"] {
    if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set stitched 1
    }
}
if {$stitched} {
    set_false_path -setup -through $tile_scan_inputs
}

# Scan data in function
# A scan flop captures SI only while SE is high (its next state is D while SE is
# low), and this mode holds scan_en low at every flop, so no arrival at an SI pin or
# at a scan output matters here. The kit's scan flops keep an SI setup arc without
# that condition, which times the chain links, the long hops from the scan ports and
# the delay cells that hold repair puts on them. Their setup is cut here, their hold
# stays, and the shift mode times both.
# Before the chains are stitched scan_out is tied and there is nothing to cut.
if {$stitched} {
    set_false_path -setup -to [get_pins -hierarchical */SI]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Reset ports
# Each reset port is sampled by two plain flops of its own domain, so it is
# asserted and released synchronously and acts only while its clock runs. The
# first flop is a synchronizer and needs no hold check. Each port gets its own
# domain's clock only to start its paths, and the wire from the port to the first
# flops is held to one core period.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 903 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# Only the request, acknowledge and core-reset synchronizers and the held word set
# and snapshot cross between clk and pclk. The word set and the snapshot are stable
# while the other side samples them, so every crossing is bounded to one core period
# of data path and needs no hold check.
set_max_delay 903 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 903 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

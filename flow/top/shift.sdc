# floating_ffe, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_en and test_mode are high for the whole shift: every flop takes its scan
# input and every clock gate is open. OpenSTA passes no clock edge through a gate
# held open this way, so the registers behind the gates have no clock here. The
# function mode times the hold of their chain links, the hops into the tiles
# included, on the same clock and data paths.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released while the chains shift. In test mode the ports drive
# the internal resets directly, and a reset would clear the chains' contents.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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

# Chain ports
# Chains 0 to 23 hold core flops and run through the tiles' chains. Chain 24 holds
# the APB side's flops and shifts on pclk. The tester gets 40% of the shift period
# at each end of a chain.
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 4000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[24]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[24]}]

# Sample and result ports
# They keep their functional budgets, so no port is left unconstrained while the
# scan multiplexers hold their paths off.
set_input_delay {*}$outside -max 360 [get_ports {adc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_data[*]}]
set_input_delay {*}$outside -max 405 [get_ports {main_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {main_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports {err_sign[*] err_valid}]
set_input_delay {*}$outside -min 0 [get_ports {err_sign[*] err_valid}]
set_output_delay {*}$outside -max 405 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Clock domain crossings
# Chains never mix clk and pclk, so the only paths between the clocks are the
# functional crossings: the synchronizers and the held word set and snapshot, which
# are stable while they are sampled. Each is bounded to one core period of data
# path, as in function, and needs no hold check.
set_max_delay 903 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 903 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

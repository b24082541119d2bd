source [file join [file dirname [info script]] channel_func.sdc]

# clocks of the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The flow repairs both modes in one pass: scan control stays free and scan_clk is timed beside the functional
# clocks. The root muxes never pass scan_clk together with a functional clock.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk scan_in[*]}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_smp clk_seq clk_dac clk_seq_o clk_dac_o}]

# chain inputs and the shift enable, which gets its buffer tree from repair
# The chain outputs keep the tester's strobe of the functional constraints, as in sign-off's shift mode.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]

# functional inputs during shift, as sign-off's shift mode times them, so that their hold is repaired too
set shift_inputs [get_ports {rst_sync ld_req ld_write ld_addr[*] ld_wdata[*] fb_state[*] fb_valid fpt_valid fpt_data[*] start}]
set_input_delay {*}$outside -max 5000 -add_delay $shift_inputs
set_input_delay {*}$outside -min 0 -add_delay $shift_inputs

# scan inputs in the functional mode
# Sign-off's functional mode holds scan_en at 0, so no scan input carries data on a functional clock, and its shift
# mode times every scan input on scan_clk, as the flow does here. With scan control free, the functional clocks would
# also be timed into the scan inputs, and repair would size or pad paths that no mode has.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
  set_false_path -from [get_clocks {clk_smp clk_seq clk_dac}] -to $scan_inputs
}

source [file join [file dirname [info script]] channel_func.sdc]

# divided-clock source latency
# Sign-off times clk_seq and clk_dac from their _i ports alone, while in the tile they arrive after the divider
# tap, the divider, the _o port and the top's stub. Once the tree is built, each divided clock gets the clock
# arrival at its _o port plus the stub as one source latency, early and late alike, so that the crossings among
# the three clocks keep their real offset and port paths are charged no window. The arrival is taken midway
# between early and late, as port budgets take the mean. The session holds one set of constraints for both
# corners, so the value is the slow corner's, where setup is judged. At the fast corner the divided clocks are
# then timed later than they arrive, which repairs hold into them with margin.
set loop_stub 1.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  foreach {clock port} {clk_seq clk_seq_o clk_dac clk_dac_o} {
    with_output_to_variable arrival [list report_arrival -scene slow [get_ports $port]]
    if {![regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      error "no rising clock arrival at $port"
    }
    set_clock_latency -source [expr {($early + $late) / 2 + $loop_stub}] [get_clocks $clock]
  }
}

# The flow repairs both modes in one pass: scan control stays free and scan_clk is timed beside the functional
# clocks. The root muxes never pass scan_clk together with a functional clock.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk scan_in[*]}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_smp clk_seq clk_dac clk_seq_o clk_dac_o}]

# chains and the shift enable, which gets its buffer tree from repair
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 -add_delay [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] channel_func.sdc]

# divided-clock source latency
# Sign-off times clk_seq and clk_dac from their _i ports with no source latency, while in the tile they arrive
# after the divider, the _o port and the top's stub. Once the tree is built, the flow repairs against both: each
# divided clock's source latency spans from 0 to the clock arrival at its _o port. The stub is left to flat timing.
# With several corners loaded the timer reports arrivals one scene at a time, so the latest is taken over all.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  foreach {clock port} {clk_seq clk_seq_o clk_dac clk_dac_o} {
    set late {}
    foreach scene [get_scenes] {
      with_output_to_variable arrival [list report_arrival -scene $scene [get_ports $port]]
      foreach {line high} [regexp -all -inline "\\($port \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $arrival] {
        lappend late $high
      }
    }
    if {![llength $late]} {
      error "no rising clock arrival at $port"
    }
    set_clock_latency -source -early 0 [get_clocks $clock]
    set_clock_latency -source -late [tcl::mathfunc::max {*}$late] [get_clocks $clock]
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

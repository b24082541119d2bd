source [file dirname [info script]]/load_corner.tcl
if { [info exists ::env(SPEF_FILE)] } {
  foreach spef $::env(SPEF_FILE) {
    read_spef $spef
  }
}
if { [info exists ::env(EXTRA_TCL)] } {
  foreach script $::env(EXTRA_TCL) {
    source $script
  }
}

# hold into the sequencer tree from the other trees, worst path an endpoint
set out [open $::env(HOLD_PATHS) w]
puts $out [join {endpoint from slack} \t]
set from [get_clocks {clk_smp clk_seq_ch* clk_dac_ch*}]
foreach path [find_timing_paths -path_delay min -from $from -to [get_clocks clk_seq] \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_full_name [get_property $path startpoint_clock]]
  puts $out [join [list $end $launch [format %.3f [get_property $path slack]]] \t]
}
close $out

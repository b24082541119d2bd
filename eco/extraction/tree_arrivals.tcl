source [file dirname [info script]]/load_corner.tcl
if { [info exists ::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
}
if { [info exists ::env(EXTRA_TCL)] } {
  foreach script $::env(EXTRA_TCL) {
    source $script
  }
}
# pin properties crash before the first timing update
report_checks -path_delay min -group_path_count 1 > /dev/null

# arrivals at every pin of the tree's nets, rising clock edge
set tree [open $::env(TREE_NETS)]
set out [open $::env(ARRIVALS) w]
puts $out [join {pin net arrival_late arrival_early slew_late} \t]
foreach line [split [string trim [read $tree]] \n] {
  set net [get_nets [lindex [split $line \t] 0]]
  foreach pin [get_pins -of_objects $net] {
    puts $out [join [list [get_full_name $pin] [get_full_name $net] \
      [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]] \
      [format %.3f [get_property $pin slew_max_rise]]] \t]
  }
}
close $tree
close $out

source [file dirname [info script]]/load_corner.tcl

# walk the sequencer tree from the root mux through buffers and inverters
set root [get_pins u_clocks.u_seq_mux.u_mux/Y]
set out [open $::env(TREE_NETS) w]
set sink_out [open $::env(TREE_SINKS) w]
set queue [list [list $root 0 root]]
while { [llength $queue] } {
  lassign [lindex $queue 0] driver level parent
  set queue [lrange $queue 1 end]
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  puts $out [join [list [get_full_name $net] [get_full_name $driver] $level $parent [llength $loads]] \t]
  foreach load $loads {
    set inst [get_cells -of_objects $load]
    set cell [get_property [get_lib_cells -of_objects $inst] name]
    if { [regexp {^(BUF|INV|HB)} $cell] } {
      set output [get_pins -of_objects $inst -filter "direction==output"]
      lappend queue [list $output [expr { $level + 1 }] [get_full_name $net]]
    } else {
      puts $sink_out [join [list [get_full_name $load] $cell [get_full_name $net] [expr { $level + 1 }]] \t]
    }
  }
}
close $out
close $sink_out

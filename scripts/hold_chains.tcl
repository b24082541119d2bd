# hold buffer chains of the flat routed tile: for a sample of chains, the worst hold slack through the chain and
# that slack without the chain's own delay, at one corner and mode
source [file join [file dirname [info script]] flat_load.tcl]
set mode [setting FLAT_MODE]
set sdc [readable FLAT_SDC [setting FLAT_SDC]]
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set sample_size [setting HOLD_CHAIN_SAMPLE]

proc is_hold_buffer { cell } {
  return [string match hold* [lindex [split [get_full_name $cell] /] end]]
}

proc single_hold_load { pin } {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if { [llength $loads] != 1 } {
    return {}
  }
  set cell [get_cells -of_objects $loads]
  return [expr { [is_hold_buffer $cell] ? $cell : {} }]
}

# earliest arrival of either edge; an edge that no path reaches has no number
proc min_arrival { pin } {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if { [string is double -strict $time] && abs($time) < 1e6 } {
      lappend times $time
    }
  }
  if { $times eq {} } {
    return {}
  }
  return [tcl::mathfunc::min {*}$times]
}

# chain starts: hold buffers that no hold buffer drives, by level (top or a partition)
set starts [dict create]
foreach cell [get_cells -hierarchical -quiet hold*] {
  if { ![is_hold_buffer $cell] } continue
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if { $driver ne {} && [is_hold_buffer [get_cells -of_objects $driver]] } continue
  set name [get_full_name $cell]
  set level [expr { [string match u_channel_*/* $name] ? [lindex [split $name /] 0] : "top" }]
  dict lappend starts $level $name
}

set report [open [setting HOLD_CHAIN_REPORT] w]
puts $report "level chain_start buffers endpoint_slack_ps chain_delay_ps slack_without_chain_ps"
foreach level [lsort [dict keys $starts]] {
  set names [lsort [dict get $starts $level]]
  set step [expr { max(1, [llength $names] / $sample_size) }]
  puts "$mode $::corner $level: [llength $names] chains"
  for { set index 0 } { $index < [llength $names] && $index / $step < $sample_size } { incr index $step } {
    set first [get_cells [lindex $names $index]]
    set last $first
    set count 1
    while { 1 } {
      set next [single_hold_load [get_pins -of_objects $last -filter "direction == output"]]
      if { $next eq {} } break
      set last $next
      incr count
    }
    set input [get_pins -of_objects $first -filter "direction == input"]
    set output [get_pins -of_objects $last -filter "direction == output"]
    # A chain that no hold check of this mode passes through is listed without figures.
    set slack [get_property $output slack_min]
    set late [min_arrival $output]
    set early [min_arrival $input]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 || $late eq {} || $early eq {} } {
      puts $report [format "%s %s %d - - -" $level [get_full_name $first] $count]
      continue
    }
    set delay [expr { $late - $early }]
    puts $report [format "%s %s %d %.1f %.1f %.1f" $level [get_full_name $first] $count $slack $delay \
      [expr { $slack - $delay }]]
  }
}
close $report
puts "hold chains $mode $::corner: written"

source [file join [file dirname [info script]] flat_load.tcl]

# least setup and hold slack of each row of a hop list, on the flat tile in one mode and corner
set mode [setting FLAT_MODE]
set sdc [readable FLAT_SDC [setting FLAT_SDC]]
set hops [readable FLAT_HOPS [setting FLAT_HOPS]]

set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
check_annotation

# a pattern names registers as the RTL does, without the synthesis suffix
proc registers { pattern } {
  set found {}
  foreach cell [all_registers -edge_triggered -cells] {
    if { [string match $pattern [regsub {\$.*$} [get_full_name $cell] ""]] } {
      lappend found $cell
    }
  }
  return $found
}

set file [open $hops]
set lines [split [read $file] \n]
close $file
set row 0
foreach line [lrange $lines 1 end] {
  if { [string trim $line] eq "" } {
    continue
  }
  incr row
  lassign [split $line \t] from to kind
  set launch [registers [string map {[ \\[ ] \\]} $from]]
  set capture {}
  foreach pattern $to {
    set capture [concat $capture [registers [string map {[ \\[ ] \\]} $pattern]]]
  }
  if { [llength $launch] != 1 || ![llength $capture] } {
    failure "hop row $row: [llength $launch] launch and [llength $capture] capture registers"
    continue
  }
  foreach check {max min} name {setup hold} {
    set paths [find_timing_paths -from $launch \
      -to $capture -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
    if { ![llength $paths] } {
      failure "hop row $row: no $name path"
      continue
    }
    set least ""
    set ends 0
    foreach path $paths {
      set slack [get_property $path slack]
      incr ends
      if { $least eq "" || $slack < $least } {
        set least $slack
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "hop row %d %s %s %s: %s slack %.1f ps at %s, %d paths" $row $kind $mode $corner $name \
      $least $end $ends]
  }
}
if { [llength $failures] } {
  puts "hop timing $mode $corner: FAIL ([llength $failures] items)"
  exit 1
}
puts "hop timing $mode $corner: PASS"

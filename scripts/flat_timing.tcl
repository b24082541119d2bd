source [file join [file dirname [info script]] flat_load.tcl]

set mode [setting FLAT_MODE]
set sdc [readable FLAT_SDC [setting FLAT_SDC]]
set report_file [setting FLAT_REPORT]
set started [clock seconds]

# constraints, with the budgets taken from the registers' mean arrival as after the tree
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
check_annotation
puts "mode $mode: $sdc"

set report [open $report_file w]
file delete $report_file.paths
puts $report "flat timing of gittern_tile, mode $mode, corner $corner"
puts $report "sdc $sdc"
puts $report "tile netlist $tile_netlist, parasitics [expr { $tile_spef == "" ? "none (development run)" : $tile_spef }]"
puts $report "channel netlist $channel_netlist, parasitics $channel_spef"
puts $report "RC corner: $rc_note"
puts $report ""

proc clock_name { clock } {
  if { $clock == "NULL" || $clock == "" } {
    return "-"
  }
  return [get_name $clock]
}

proc path_group { end } {
  if { [$end is_path_delay] } {
    return "max_delay"
  }
  if { [$end is_gated_clock] } {
    return "gating [clock_name [get_property $end endpoint_clock]]"
  }
  return [clock_name [get_property $end endpoint_clock]]
}

# worst slack per group and check
set worst [dict create]
foreach {check side} {setup max hold min} {
  puts $report "$check: worst slack per group"
  puts $report [format "  %-22s %10s %10s %9s" group "wns (ps)" "tns (ps)" violators]
  set groups [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    dict set groups [path_group $end] [list [get_property $end slack] 0.0 0]
  }
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 200000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if { $slack >= 0 } {
      continue
    }
    set group [path_group $end]
    if { ![dict exists $groups $group] } {
      dict set groups $group [list $slack 0.0 0]
    }
    lassign [dict get $groups $group] least total count
    dict set groups $group [list $least [expr { $total + $slack }] [expr { $count + 1 }]]
  }
  if { [dict size $groups] == 0 } {
    failure "no $check paths found"
  }
  set least_slack {}
  set least_group {}
  set violators 0
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] least total count
    puts $report [format "  %-22s %10.1f %10.1f %9d" $group $least $total $count]
    if { $least_slack == {} || $least < $least_slack } {
      set least_slack $least
      set least_group $group
    }
    incr violators $count
  }
  dict set worst $check [list $least_slack $least_group $violators]
  if { $least_slack != {} && $least_slack < 0 } {
    failure "$check slack [format %.1f $least_slack] ps in $least_group, $violators endpoints"
  }

  puts $report "$check: worst paths"
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    puts $report [format "  %8.1f  %s -> %s  %s -> %s" [get_property $end slack] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $report ""
}

# port budgets at the real registers
proc budget { label side args } {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    failure "no timed path for the $label budget ($side)"
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set register [expr { [get_property [get_property $end startpoint] is_port] ? \
    [get_property $end endpoint] : [get_property $end startpoint] }]
  puts $::report [format "  %-16s %-5s %8.1f  %s" $label $side $slack [regsub {/[^/]+$} [get_full_name $register] ""]]
  if { $slack < 0 } {
    failure "port $label [expr { $side == "max" ? "setup" : "hold" }] slack [format %.1f $slack] ps"
  }
  return $slack
}

set ports {}
if { $mode == "func" } {
  puts $report "port budgets, with the register at the far end of the worst path"
  puts $report [format "  %-16s %-5s %8s  %s" port check "slack" register]
  foreach side {max min} {
    foreach channel {0 1 2 3} {
      dict lappend ports dac [budget dac${channel}_word $side -to [get_ports "dac${channel}_word\[*\]"]]
    }
    dict lappend ports fb [budget fb_state $side -from [get_ports {fb_state[*] fb_valid}]]
    dict lappend ports start [budget start_strobe $side -from [get_ports start_strobe]]
  }
  puts $report ""
}

# unconstrained endpoints; the forwarded clocks leave on output ports without a delay of their own
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] && [get_property $source direction] == "output" } {
      lappend forwarded [get_full_name $source]
    }
  }
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_output_delay -no_input_delay -multiple_clock }
set topic ""
set unexpected 0
foreach line [split $text "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  if { [regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count topic] } {
    continue
  }
  if { $topic != "" && [regexp {^\s+(\S+)$} $line -> name] } {
    if { [regexp {unconstrained endpoints|missing set_output_delay} $topic] && $name in $forwarded } {
      continue
    }
    incr unexpected
    failure "check_setup: $topic: $name"
    continue
  }
  failure "unparsed check_setup line: $line"
}
puts $report "check_setup: $unexpected unexpected items; forwarded clock ports left out: [join $forwarded { }]"
puts $report ""

# worst full paths for the record
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 >> $report_file.paths
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 >> $report_file.paths

set minutes [expr { ([clock seconds] - $started) / 60.0 }]
puts $report [format "timing after loading took %.1f min" $minutes]

# one-line summary
proc figure { check } {
  lassign [dict get $::worst $check] slack group count
  if { $slack == {} } {
    return "$check none"
  }
  return [format "%s %.1f ps (%s, %d violating)" $check $slack $group $count]
}
set summary "flat $mode $corner: [figure setup], [figure hold]"
dict for {name values} $ports {
  set values [lsearch -all -inline -not $values {}]
  if { [llength $values] > 0 } {
    append summary [format ", port %s %.1f ps" $name [tcl::mathfunc::min {*}$values]]
  }
}
append summary ", unconstrained $unexpected"
if { $development } {
  append summary ", DEVELOPMENT (no tile parasitics)"
}
append summary [expr { [llength $failures] ? ": FAIL ([llength $failures] items)" : ": PASS" }]
puts $report $summary
close $report
puts $summary
exit [expr { [llength $failures] > 0 }]

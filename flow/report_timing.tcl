# worst setup slack per clock at the slow corner and hold at the fast one
# Paths are looked up clock by clock, since a path bounded by set_max_delay carries no endpoint clock.
proc report_clock_slacks { stage } {
  set report [open $::env(REPORTS_DIR)/${stage}_clock_slack.rpt w]
  puts $report "clock check corner worst_slack_ps"
  foreach {check corner} {max slow min fast} {
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_full_name $clock]
    }
    foreach clock [lsort $clocks] {
      foreach path [find_timing_paths -path_delay $check -to [get_clocks $clock] -group_path_count 1 -corner $corner] {
        set line [format "%s %s %s %.1f" $clock [expr { $check == "max" ? "setup" : "hold" }] $corner \
          [get_property $path slack]]
        puts $report $line
        puts $line
      }
    }
  }
  close $report
}

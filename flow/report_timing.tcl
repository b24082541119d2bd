# worst setup slack per clock at the slow corner and hold at the fast one
proc report_clock_slacks { stage } {
  set report [open $::env(REPORTS_DIR)/${stage}_clock_slack.rpt w]
  puts $report "clock check corner worst_slack_ps"
  foreach {check corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 -corner $corner] {
      set clock [get_property $path endpoint_clock]
      set line [format "%s %s %s %.1f" [get_full_name $clock] \
        [expr { $check == "max" ? "setup" : "hold" }] $corner [get_property $path slack]]
      puts $report $line
      puts $line
    }
  }
  close $report
}

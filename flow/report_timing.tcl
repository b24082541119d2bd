# worst slack and its endpoint per clock: by default setup at the slow corner and hold at the fast one, or the
# checks and corners given as pairs (max slow, min fast, ...)
# Paths are looked up clock by clock, since a path bounded by set_max_delay carries no endpoint clock.
proc report_clock_slacks { stage { checks {max slow min fast} } } {
  set report [open $::env(REPORTS_DIR)/${stage}_clock_slack.rpt w]
  puts $report "clock check corner worst_slack_ps worst_endpoint"
  foreach {check corner} $checks {
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_full_name $clock]
    }
    foreach clock [lsort $clocks] {
      foreach path [find_timing_paths -path_delay $check -to [get_clocks $clock] -group_path_count 1 -corner $corner] {
        # escapes dropped, so that the name reads as the pending list writes it
        set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        set line [format "%s %s %s %.1f %s" $clock [expr { $check == "max" ? "setup" : "hold" }] $corner \
          [get_property $path slack] $endpoint]
        puts $report $line
        puts $line
      }
    }
  }
  close $report
}

# clock arrivals at every register and macro clock pin, per domain and corner, midway between early and late
# The divided clocks include their source latency, so every figure counts from the level's clk_smp pin.
# Pins on the clock-generation chain (nets clk_gen_*) are listed one by one and left out of the domains.
proc rising_arrival { pin clock scene } {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return {}
}

proc on_generation_chain { pin } {
  set net [get_nets -quiet -of_objects $pin]
  return [expr { $net != "" && [string match "clk_gen_*" [get_full_name $net]] }]
}

# Macros (memories, partitions) are listed on their own: a partition's pin is where its own tree starts.
proc on_block { pin } {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr { $inst != "NULL" && [[$inst getMaster] isBlock] }]
}

# sinks, mean, earliest and latest arrival of a domain
proc domain_means { scene clock } {
  set count 0
  set sum 0.0
  set low {}
  set high {}
  foreach pin [all_registers -clock_pins] {
    if { [on_generation_chain $pin] || [on_block $pin] } {
      continue
    }
    set arrival [rising_arrival $pin $clock $scene]
    if { $arrival == {} } {
      continue
    }
    incr count
    set sum [expr { $sum + $arrival }]
    set low [expr { $low == {} ? $arrival : min($low, $arrival) }]
    set high [expr { $high == {} ? $arrival : max($high, $arrival) }]
  }
  if { $count == 0 } {
    utl::error FLW 978 "no sinks of $clock"
  }
  return [list $count [expr { $sum / $count }] $low $high]
}

proc report_clock_arrivals { stage domains } {
  set report [open $::env(REPORTS_DIR)/${stage}_clock_arrivals.rpt w]
  foreach scene {slow fast} {
    puts $report "corner $scene"
    puts $report [format "%-12s %6s %8s %8s %8s %8s" domain sinks mean_ps min_ps max_ps spread_ps]
    foreach clock $domains {
      lassign [domain_means $scene $clock] count mean($clock) low high
      puts $report [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" $clock $count $mean($clock) $low $high \
        [expr { $high - $low }]]
    }
    set first [lindex $domains 0]
    foreach clock [lrange $domains 1 end] {
      puts $report [format "offset %s - %s %.1f ps" $clock $first [expr { $mean($clock) - $mean($first) }]]
    }

    puts $report "macro clock pins"
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        foreach clock $domains {
          set arrival [rising_arrival $pin $clock $scene]
          if { $arrival != {} } {
            puts $report [format "  %-50s %-12s %8.1f" [get_full_name $pin] $clock $arrival]
          }
        }
      }
    }

    puts $report "clock-generation chain"
    set members {}
    foreach pin [all_registers -clock_pins] {
      if { [on_generation_chain $pin] } {
        lappend members [list [get_full_name $pin] [rising_arrival $pin [lindex $domains 0] $scene]]
      }
    }
    foreach member [lsort -real -index 1 $members] {
      puts $report [format "  %-50s %8.1f" {*}$member]
    }

    foreach port [get_ports -quiet {clk_seq_o clk_dac_o}] {
      set arrival [rising_arrival $port [get_full_name $port] $scene]
      if { $arrival != {} } {
        puts $report [format "port %s %.1f ps" [get_full_name $port] $arrival]
      }
    }
    puts $report ""
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/${stage}_clock_arrivals.rpt]
}

source [file join [file dirname [info script]] flat_load.tcl]

set sdc [readable FLAT_SDC [setting FLAT_SDC]]
set prefix [setting FLAT_REPORT]

# functional clocks, propagated; arrivals are taken without the on-chip-variation derates
source $sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
unset_timing_derate
check_annotation

set skew_partition 60.0
set skew_tile 120.0
set skew_crossing 120.0
set targets [dict create clk_smp 650.0 clk_seq 765.0 clk_dac 765.0]
set tolerance 30.0
# The targets hold at SS. At TT and FF the means are compared with the same targets for reference only.
set target_corner slow

proc domain_of { clock } {
  switch -glob -- $clock {
    clk_smp { return clk_smp }
    clk_seq - clk_seq_ch[0-9] { return clk_seq }
    clk_dac_ch[0-9] { return clk_dac }
    hclk { return hclk }
  }
  return ""
}

proc partition_of { pin } {
  if { [regexp {^(u_channel_[0-9]+)/} [get_full_name $pin] -> partition] } {
    return $partition
  }
  return top
}

# The dividers and the reset stages around them are clocked apart on purpose and are listed on their own, as is
# any register that the flow hangs on their chain of taps (nets clk_gen_*), such as the top's rst_n register.
proc generation_member { pin } {
  if { [regexp {(^|/)u_clocks\.(u_divider|u_reset|u_reset_align)\.} [get_full_name $pin]] } {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr { $net != "" && [regexp {(^|/)clk_gen_} [get_full_name $net]] }]
}

set arrivals [dict create]

# rising arrival of one clock at a clock pin, counted from that clock's source pin
proc arrival { pin clock } {
  set key "[get_full_name $pin] $clock"
  if { [dict exists $::arrivals $key] } {
    return [dict get $::arrivals $key]
  }
  dict set ::arrivals $key [measure_arrival $pin $clock]
  return [dict get $::arrivals $key]
}

proc measure_arrival { pin clock } {
  set clocks [lmap reaching [get_property $pin clocks] { get_name $reaching }]
  if { $clocks == [list $clock] } {
    return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    failure "no rising arrival of $clock at [get_full_name $pin]"
    return 0.0
  }
  return [expr { ($early + $late) / 2 }]
}

# register sinks of every domain, by partition
set sinks [dict create]
set members {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set domain [domain_of $name]
  if { $domain == "" } {
    continue
  }
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    if { [generation_member $pin] } {
      lappend members [list [get_full_name $pin] $name [arrival $pin $name] [partition_of $pin]]
      continue
    }
    dict lappend sinks $domain [list [partition_of $pin] [arrival $pin $name]]
  }
}

proc statistics { values } {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count [expr { [tcl::mathop::+ {*}$values] / $count }] $low $high [expr { $high - $low }]]
}

set text [open $prefix.txt w]
set table [open $prefix.csv w]
puts $table "corner,record,partition,domain,register,sinks,mean_ps,min_ps,max_ps,spread_ps,limit_ps,target_ps,difference_ps,skew,insertion"

puts $text "Clock report, corner $corner"
puts $text ""
puts $text "Arrivals are taken at the rising-edge register clock pins from the tile's clk_smp pin (hclk from its own"
puts $text "pin), with propagated clocks and without the on-chip-variation derates. Clock gates, latches, macros and"
puts $text "the clock-generation registers are not counted among the sinks. The insertion targets are set for the slow"
puts $text "corner and have no tolerance in the specification. At that corner a domain's mean over the tile outside a"
puts $text "window of $tolerance ps around its target, the one that the Design plan (section Insertion delay and skew) allows,"
puts $text "fails the report. A partition's mean, and every mean at the typical and fast corners, is compared with the"
puts $text "same target and marked, and does not fail it. The skew, crossing-pair and reset-step limits fail it at every"
puts $text "corner."
puts $text "Tile parasitics: [expr { $tile_spef == "" ? "none, DEVELOPMENT RUN, top figures are not results" : $tile_spef }]"
puts $text "RC corner: $rc_note"
puts $text ""

# one row of the text table and of the CSV; returns the mean's difference from its target
proc domain_row { record partition domain values limit } {
  lassign [statistics $values] count mean low high spread
  set skew [expr { $spread <= $limit ? "pass" : "FAIL" }]
  set target [expr { [dict exists $::targets $domain] ? [format %.0f [dict get $::targets $domain]] : "" }]
  set difference [expr { $target == "" ? "" : [format %.1f [expr { $mean - $target }]] }]
  set insertion [expr { $target == "" ? "-" : (abs($difference) > $::tolerance ? "outside" : "within") }]
  if { $insertion == "outside" && $record == "tile" && $::corner == $::target_corner } {
    set insertion FAIL
  }
  puts $::text [format "%-11s %-8s %6d %8.1f %8.1f %8.1f %8.1f %6.0f %5s %7s %8s  %s" $partition $domain $count $mean \
    $low $high $spread $limit $skew $target $difference $insertion]
  puts $::table [join [list $::corner $record $partition $domain "" $count [format %.1f $mean] [format %.1f $low] \
    [format %.1f $high] [format %.1f $spread] [format %.0f $limit] $target $difference [string tolower $skew] \
    [string tolower $insertion]] ,]
  if { $spread > $limit } {
    failure "skew $partition $domain [format %.1f $spread] ps, limit [format %.0f $limit] ps"
  }
  if { $insertion == "FAIL" } {
    failure [format "insertion %s %s mean %.1f ps, %+.1f ps from its %s ps target, window %.0f ps" $partition $domain \
      $mean $difference $target $::tolerance]
  }
  return [list $spread $mean $difference]
}

set heading [format "%-11s %-8s %6s %8s %8s %8s %8s %6s %5s %7s %8s  %s" partition domain sinks mean min max spread limit \
  skew target diff insertion]

# insertion and skew per partition
puts $text $heading
set worst_partition {0.0 - -}
foreach domain {clk_smp clk_seq clk_dac hclk} {
  if { ![dict exists $sinks $domain] } {
    failure "no sinks of $domain"
    continue
  }
  set by_partition [dict create]
  foreach sink [dict get $sinks $domain] {
    dict lappend by_partition {*}$sink
  }
  foreach partition [lsort [dict keys $by_partition]] {
    set spread [lindex [domain_row partition $partition $domain [dict get $by_partition $partition] $skew_partition] 0]
    if { $spread > [lindex $worst_partition 0] } {
      set worst_partition [list $spread $partition $domain]
    }
  }
}
puts $text ""

# across the tile
puts $text $heading
set insertion {}
set worst_tile {0.0 -}
foreach domain {clk_smp clk_seq clk_dac hclk} {
  if { ![dict exists $sinks $domain] } {
    continue
  }
  lassign [domain_row tile tile $domain [lmap sink [dict get $sinks $domain] { lindex $sink 1 }] $skew_tile] \
    spread mean difference
  if { $spread > [lindex $worst_tile 0] } {
    set worst_tile [list $spread $domain]
  }
  if { $difference != "" } {
    lappend insertion [format "%s %.0f (%+.0f)" $domain $mean $difference]
  }
}
puts $text ""

# crossing register pairs between clk_smp and a divided clock, d = divided minus clk_smp arrival
set sample [get_clocks clk_smp]
set divided [get_clocks {clk_seq clk_seq_ch* clk_dac_ch*}]
set pairs [dict create]
set seen [dict create]

# Endpoints are copied out first, because the arrival queries below free the path ends. Clock gates sit above
# their subtrees on purpose and are not counted as crossing registers.
set captures {}
foreach {from to} [list $sample $divided $divided $sample] {
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts "crossing endpoints from [lmap clock $from { get_name $clock }]: [llength $ends]"
  foreach end $ends {
    if { [$end is_check] && ![get_property [[get_property $end endpoint_clock_pin] instance] is_clock_gate] } {
      lappend captures [list [get_property $end endpoint] [get_property $end endpoint_clock_pin] \
        [get_name [get_property $end endpoint_clock]]]
    }
  }
}

foreach capture $captures {
  lassign $capture endpoint capture_pin capture_clock
  set capture_domain [domain_of $capture_clock]
  foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
    if { ![get_property $start is_register_clock] } {
      continue
    }
    foreach reaching [get_property $start clocks] {
      set launch_clock [get_name $reaching]
      set launch_domain [domain_of $launch_clock]
      if { $launch_domain == "" || $launch_domain == "hclk" || ($launch_domain == "clk_smp") == ($capture_domain == "clk_smp") } {
        continue
      }
      set key "[get_full_name $start] [get_full_name $capture_pin]"
      if { [dict exists $seen $key] } {
        continue
      }
      dict set seen $key 1
      set launch_time [arrival $start $launch_clock]
      set capture_time [arrival $capture_pin $capture_clock]
      set difference [expr { $capture_domain == "clk_smp" ? $launch_time - $capture_time : $capture_time - $launch_time }]
      dict lappend pairs "[partition_of $capture_pin] $launch_domain>$capture_domain" [list $difference \
        [get_full_name $start] $launch_clock $launch_time [partition_of $start] [get_full_name $capture_pin] \
        $capture_clock $capture_time]
    }
  }
}
if { [dict size $pairs] == 0 } {
  failure "no crossing register pairs found"
}

set crossings [open ${prefix}_crossings.csv w]
puts $crossings "corner,launch_partition,launch_pin,launch_clock,launch_ps,capture_partition,capture_pin,capture_clock,capture_ps,difference_ps,limit_ps,status"
puts $text "Crossing register pairs, d = divided-clock register arrival minus clk_smp register arrival. Clock gates are"
puts $text "left out, the clock-generation registers are counted."
puts $text [format "%-11s %-16s %7s %8s %8s %6s  %s" partition direction pairs "d min" "d max" limit status]
set worst_crossing 0.0
set pair_count 0
set outliers {}
foreach key [lsort [dict keys $pairs]] {
  lassign $key partition direction
  set list [dict get $pairs $key]
  set low [tcl::mathfunc::min {*}[lmap pair $list { lindex $pair 0 }]]
  set high [tcl::mathfunc::max {*}[lmap pair $list { lindex $pair 0 }]]
  set broken 0
  foreach pair $list {
    lassign $pair difference launch_pin launch_clock launch_time launch_partition capture_pin capture_clock capture_time
    set status [expr { abs($difference) <= $skew_crossing ? "pass" : "fail" }]
    puts $crossings [join [list $corner $launch_partition $launch_pin $launch_clock [format %.1f $launch_time] $partition \
      $capture_pin $capture_clock [format %.1f $capture_time] [format %.1f $difference] $skew_crossing $status] ,]
    if { $status == "fail" } {
      incr broken
      lappend outliers $pair
    }
    set worst_crossing [expr { max($worst_crossing, abs($difference)) }]
  }
  incr pair_count [llength $list]
  puts $text [format "%-11s %-16s %7d %8.1f %8.1f %6.0f  %s" $partition $direction [llength $list] $low $high $skew_crossing \
    [expr { $broken ? "FAIL ($broken pairs)" : "pass" }]]
  if { $broken } {
    failure "crossing $partition $direction: $broken pairs beyond $skew_crossing ps, d from [format %.1f $low] to [format %.1f $high] ps"
  }
}
close $crossings
if { [llength $outliers] > 0 } {
  puts $text "worst pairs"
  set ranked [lsort -real -decreasing -index 0 [lmap pair $outliers { list [expr { abs([lindex $pair 0]) }] $pair }]]
  foreach entry [lrange $ranked 0 9] {
    set pair [lindex $entry 1]
    puts $text [format "  %8.1f  %s -> %s" [lindex $pair 0] [lindex $pair 1] [lindex $pair 5]]
  }
}
puts $text ""

# clock-generation registers, each with its step from the nearest earlier register of its partition's chain
puts $text "Clock-generation registers (step: arrival less the nearest earlier one of the same partition and clock)"
puts $text [format "  %-64s %-12s %8s %8s" register clock arrival step]
set previous [dict create]
foreach member [lsort -real -index 2 $members] {
  lassign $member pin clock time partition
  set key "$partition $clock"
  set step [expr { [dict exists $previous $key] ? [format %.1f [expr { $time - [dict get $previous $key] }]] : "" }]
  dict set previous $key $time
  puts $text [format "  %-64s %-12s %8.1f %8s" $pin $clock $time $step]
  puts $table [join [list $corner generation $partition [domain_of $clock] $pin 1 [format %.1f $time] \
    "" "" "" "" "" $step - listed] ,]
}
puts $text ""

# Reset chain steps in data order: s(k) to s(k+1), and s4 and s5 to the dividers that they align. The Design
# plan (section Insertion delay and skew) keeps each within 60 ps either way.
set skew_step 60.0
set chain_steps [dict create]
set chain_dividers [dict create]
foreach member $members {
  lassign $member pin clock time partition
  if { [regexp {\.step_q\[([0-9]+)\]} $pin -> index] } {
    dict set chain_steps $partition $index $time
  } elseif { [regexp {\.u_divider\.} $pin] } {
    dict lappend chain_dividers $partition [list [regsub {^u_channel_[0-9]+/} $pin {}] $time]
  }
}
puts $text "Reset chain steps in data order (launch less capture arrival, limit $skew_step ps either way)"
puts $text [format "  %-11s %-34s %8s  %s" partition step difference status]
set worst_step 0.0
foreach partition [lsort [dict keys $chain_steps]] {
  set arrivals [dict get $chain_steps $partition]
  set hops {}
  foreach index [lsort -integer [dict keys $arrivals]] {
    if { [dict exists $arrivals [expr { $index + 1 }]] } {
      lappend hops [list "s$index -> s[expr { $index + 1 }]" [dict get $arrivals $index] \
        [dict get $arrivals [expr { $index + 1 }]]]
    }
  }
  if { ![dict exists $chain_dividers $partition] || ![dict exists $arrivals 4] || ![dict exists $arrivals 5] } {
    failure "reset chain of $partition: no dividers or no s4 and s5"
    continue
  }
  foreach divider [dict get $chain_dividers $partition] {
    lassign $divider name time
    regexp {u_divider\.([a-z]+)_q} $name -> which
    foreach index {4 5} {
      lappend hops [list "s$index -> divider $which" [dict get $arrivals $index] $time]
    }
  }
  foreach hop $hops {
    lassign $hop label launch capture
    set difference [expr { $launch - $capture }]
    set status [expr { abs($difference) <= $skew_step ? "pass" : "FAIL" }]
    set worst_step [expr { max($worst_step, abs($difference)) }]
    puts $text [format "  %-11s %-34s %8.1f  %s" $partition $label $difference $status]
    puts $table [join [list $corner step $partition clk_smp $label 1 "" "" "" [format %.1f $difference] $skew_step \
      "" "" [string tolower $status] -] ,]
    if { $status == "FAIL" } {
      failure [format "step %s %s %.1f ps, limit %.0f ps" $partition $label $difference $skew_step]
    }
  }
}
puts $text ""
close $table

# Register hops that a release lists, in data order, from the file that FLAT_HOPS names. A crossing hop is held to
# the crossing bound on |d| and a hop within one domain to the reset step bound, d being capture less launch
# arrival. A pattern that matches no register, or a pair without a timed data path, fails the report so that a
# list left from an older layout never passes.
set hop_list [expr { [info exists ::env(FLAT_HOPS)] ? $::env(FLAT_HOPS) : "" }]
set hop_bounds [dict create crossing $skew_crossing step $skew_step]
set hop_count 0
set worst_hop 0.0
file delete -force ${prefix}_hops.csv

proc hop_rows { path } {
  if { ![file readable $path] } {
    failure "hop list $path does not exist"
    return {}
  }
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  if { [lindex $lines 0] != "from\tto\tkind\tnote" } {
    failure "hop list $path does not begin with the header from, to, kind, note"
    return {}
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields from to kind note
    set to [regexp -all -inline {\S+} $to]
    if { [llength $fields] != 4 || ![regexp {^\S+$} $from] || [llength $to] == 0 \
        || ![dict exists $::hop_bounds $kind] || [string trim $note] == "" } {
      failure "hop list $path line $number not understood: $line"
      continue
    }
    lappend rows [list $from $to $kind [string trim $note]]
  }
  if { [llength $rows] == 0 } {
    failure "hop list $path has no rows"
  }
  return $rows
}

# A pattern names registers as the RTL does: the synthesis suffix ($_DFF_P_ and the like) is dropped, brackets
# are literal and * stands for any characters.
proc hop_registers { pattern } {
  set expression "^[string map {* .*} [regsub -all {[][\\.^$+?(){}|]} $pattern {\\&}]]\$"
  set found {}
  foreach name [lsort [dict keys $::register_pins]] {
    if { [regexp $expression $name] } {
      lappend found {*}[dict get $::register_pins $name]
    }
  }
  return $found
}

proc hop_clock { pin } {
  set found {}
  foreach clock [get_property $pin clocks] {
    if { [domain_of [get_name $clock]] != "" } {
      lappend found [get_name $clock]
    }
  }
  if { [llength $found] != 1 } {
    failure "hop register [get_full_name $pin] has [llength $found] functional clocks ([join $found {, }]), one expected"
    return ""
  }
  return [lindex $found 0]
}

if { $hop_list == "" } {
  puts $text "Register hops: no hop list was given (FLAT_HOPS), so no hop is checked"
  puts $text ""
} else {
  set register_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict lappend register_pins [regsub {\$.*$} [get_full_name [$pin instance]] {}] $pin
  }

  set hops [open ${prefix}_hops.csv w]
  puts $hops "corner,row,kind,launch_pin,launch_clock,launch_ps,capture_pin,capture_clock,capture_ps,difference_ps,limit_ps,status"
  puts $text "Register hops of the hop list $hop_list in data order (d = capture less launch register arrival;"
  puts $text "bound on |d| of [format %.0f $skew_crossing] ps for a crossing, [format %.0f $skew_step] ps for a step within one domain)"
  puts $text [format "  %-4s %-9s %6s %8s %8s %6s  %s" row kind pairs "d min" "d max" bound status]
  set row 0
  foreach entry [hop_rows $hop_list] {
    incr row
    lassign $entry from_pattern to_patterns kind note
    set bound [dict get $hop_bounds $kind]
    set launches [hop_registers $from_pattern]
    set unmatched [expr { [llength $launches] ? {} : [list $from_pattern] }]
    set captures {}
    foreach pattern $to_patterns {
      set matched [hop_registers $pattern]
      if { [llength $matched] == 0 } {
        lappend unmatched $pattern
      }
      lappend captures {*}$matched
    }
    foreach pattern $unmatched {
      failure "hop row $row: $pattern matches no register"
    }

    # Capture registers reached from each launch register are copied out before any arrival is taken.
    set reached [dict create]
    if { [llength $captures] > 0 } {
      set capture_cells [lmap pin $captures { $pin instance }]
      foreach launch $launches {
        set ends [find_timing_paths -path_delay max -from $launch -to $capture_cells -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          dict set reached "[get_full_name $launch] [get_full_name [[get_property $end endpoint] instance]]" 1
        }
      }
    }

    set pairs {}
    set pathless {}
    set foreign {}
    set capture_clocks [lmap capture $captures { hop_clock $capture }]
    foreach launch $launches {
      set launch_clock [hop_clock $launch]
      foreach capture $captures capture_clock $capture_clocks {
        if { ![dict exists $reached "[get_full_name $launch] [get_full_name [$capture instance]]"] } {
          lappend pathless "[get_full_name $launch] -> [get_full_name $capture]"
          puts $hops [join [list $corner $row $kind [get_full_name $launch] $launch_clock "" [get_full_name $capture] \
            $capture_clock "" "" $bound "no path"] ,]
          continue
        }
        if { $launch_clock == "" || $capture_clock == "" } {
          continue
        }
        set launch_domain [domain_of $launch_clock]
        set capture_domain [domain_of $capture_clock]
        set crossing [expr { $launch_domain != "hclk" && $capture_domain != "hclk" \
          && ($launch_domain == "clk_smp") != ($capture_domain == "clk_smp") }]
        if { ($kind == "crossing" && !$crossing) || ($kind == "step" && $launch_domain != $capture_domain) } {
          lappend foreign "[get_full_name $launch] ($launch_clock) -> [get_full_name $capture] ($capture_clock)"
          continue
        }
        set launch_time [arrival $launch $launch_clock]
        set capture_time [arrival $capture $capture_clock]
        set difference [expr { $capture_time - $launch_time }]
        set status [expr { abs($difference) <= $bound ? "pass" : "fail" }]
        lappend pairs [list $difference [get_full_name $launch] $launch_clock $launch_time [get_full_name $capture] \
          $capture_clock $capture_time $status]
        puts $hops [join [list $corner $row $kind [get_full_name $launch] $launch_clock [format %.1f $launch_time] \
          [get_full_name $capture] $capture_clock [format %.1f $capture_time] [format %.1f $difference] $bound $status] ,]
      }
    }

    set differences [lmap pair $pairs { lindex $pair 0 }]
    set broken [llength [lsearch -all -index end $pairs fail]]
    set problems {}
    if { [llength $unmatched] > 0 } {
      lappend problems "[llength $unmatched] patterns unmatched"
    }
    if { [llength $pathless] > 0 } {
      lappend problems "[llength $pathless] pairs without a data path"
    }
    if { [llength $foreign] > 0 } {
      lappend problems "[llength $foreign] pairs not of this kind"
    }
    if { $broken > 0 } {
      lappend problems "$broken pairs beyond the bound"
    }
    puts $text [format "  %-4d %-9s %6d %8s %8s %6.0f  %s" $row $kind [llength $pairs] \
      [expr { [llength $pairs] ? [format %.1f [tcl::mathfunc::min {*}$differences]] : "-" }] \
      [expr { [llength $pairs] ? [format %.1f [tcl::mathfunc::max {*}$differences]] : "-" }] \
      $bound [expr { [llength $problems] ? "FAIL ([join $problems {, }])" : "pass" }]]
    puts $text "       $from_pattern -> [join $to_patterns { }]"
    puts $text "       $note"
    set ranked [lsort -real -decreasing -index 0 [lmap pair $pairs { list [expr { abs([lindex $pair 0]) }] $pair }]]
    if { [llength $ranked] > 4 } {
      set ranked [lrange $ranked 0 0]
      puts $text "       worst of [llength $pairs] pairs"
    }
    foreach item $ranked {
      lassign [lindex $item 1] difference launch launch_clock launch_time capture capture_clock capture_time status
      puts $text [format "       %8.1f  %s (%s %.1f) -> %s (%s %.1f)" $difference $launch $launch_clock $launch_time \
        $capture $capture_clock $capture_time]
    }
    foreach pair [lrange $pathless 0 3] {
      puts $text "       no data path  $pair"
    }
    foreach pair [lrange $foreign 0 3] {
      puts $text "       not a $kind  $pair"
    }

    if { [llength $pathless] > 0 } {
      failure "hop row $row: [llength $pathless] of [expr { [llength $launches] * [llength $captures] }] pairs without a timed data path, such as [lindex $pathless 0]"
    }
    if { [llength $foreign] > 0 } {
      failure "hop row $row: [llength $foreign] pairs are not a $kind, such as [lindex $foreign 0]"
    }
    if { $broken > 0 } {
      failure [format "hop row %d %s: %d pairs beyond %.0f ps, d from %.1f to %.1f ps" $row $kind $broken $bound \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
    incr hop_count [llength $pairs]
    foreach difference $differences {
      set worst_hop [expr { max($worst_hop, abs($difference)) }]
    }
  }
  close $hops
  puts $text ""
}

set summary [format "clocks %s: partition skew %.1f ps (%s %s), tile skew %.1f ps (%s), %d crossing pairs |d| up to %.1f ps, reset steps up to %.1f ps, insertion %s" \
  $corner {*}$worst_partition {*}$worst_tile $pair_count $worst_crossing $worst_step [join $insertion {, }]]
if { $hop_list != "" } {
  append summary [format ", %d hop pairs |d| up to %.1f ps" $hop_count $worst_hop]
}
if { $development } {
  append summary ", DEVELOPMENT (no tile parasitics)"
}
append summary [expr { [llength $failures] ? ": FAIL ([llength $failures] items)" : ": PASS" }]
puts $text $summary
close $text
puts $summary
exit [expr { [llength $failures] > 0 }]

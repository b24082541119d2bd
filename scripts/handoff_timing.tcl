set side $::env(HANDOFF_SIDE)
set table_file $::env(HANDOFF_TABLE)

if { $side == "flat" } {
  source [file join [file dirname [info script]] flat_load.tcl]
  set sdc [readable FLAT_SDC [setting FLAT_SDC]]
  set clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  check_annotation
} elseif { $side == "view" } {
  set failures {}
  proc failure { text } {
    lappend ::failures $text
    puts "FAIL $text"
  }
  set corner $::env(FLAT_CORNER)
  foreach name {HANDOFF_LIBERTY HANDOFF_WRAPPER} {
    if { ![file readable $::env($name)] } {
      puts "FAIL $name: $::env($name) does not exist"
      exit 1
    }
  }
  read_liberty $::env(HANDOFF_LIBERTY)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_top
  if { abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 } {
    puts "FAIL the view does not give times in ps"
    exit 1
  }

  # the view's own clocks, with the port load and the case analysis of the tile's functional mode
  create_clock -name clk_smp -period 666.666 [get_ports clk_smp]
  create_clock -name hclk -period 5000 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]
  set_load 10 [all_outputs]

  # Every arc of the view carries the on-chip variation, so the view takes no derate.
} else {
  puts "FAIL HANDOFF_SIDE must be flat or view, not $side"
  exit 1
}

# The port delays of the constraints are replaced by zero against the tile's clock pins, with no uncertainty, so
# that each slack gives the arc that the view should hold: setup = period - slack, hold = -slack for inputs;
# clock to output = period - setup slack (late) and hold slack (early).
set periods [dict create clk_smp 666.666 hclk 5000.0]
set groups {
  dac0_word    clk_smp output {dac0_word[*]}
  dac1_word    clk_smp output {dac1_word[*]}
  dac2_word    clk_smp output {dac2_word[*]}
  dac3_word    clk_smp output {dac3_word[*]}
  tile_ready   clk_smp output {tile_ready}
  forwarded    clk_smp output {dac0_clk dac1_clk dac2_clk dac3_clk fb_clk}
  feedback     clk_smp input  {fb_state[*] fb_valid}
  start_strobe clk_smp input  {start_strobe}
  rst_n        clk_smp input  {rst_n}
  ahb_inputs   hclk    input  {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}
  ahb_outputs  hclk    output {hrdata[*] hreadyout hresp}
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach {group clock direction patterns} $groups {
  set ports [get_ports $patterns]
  if { [llength $ports] == 0 } {
    failure "no ports $patterns"
    continue
  }
  foreach reference [all_clocks] {
    if { $direction == "input" } {
      unset_input_delay -clock $reference $ports
      unset_input_delay -clock $reference -clock_fall $ports
    } else {
      unset_output_delay -clock $reference $ports
      unset_output_delay -clock $reference -clock_fall $ports
    }
  }
  if { $direction == "input" } {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# worst slack of the paths that start (inputs) or end (outputs) on the port's own clock
proc worst_slack { side property clock args } {
  set least {}
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 100 -endpoint_path_count 1] {
    set reference [get_property $end $property]
    if { $reference == "NULL" || $reference == "" || [get_name $reference] != $clock } {
      continue
    }
    set slack [get_property $end slack]
    if { $least == {} || $slack < $least } {
      set least $slack
    }
  }
  return $least
}

# A forwarded clock is not timed as data. Its figure is the arrival at the port of the clock created there, which
# carries the insertion from the clk_smp pin as source latency.
proc forwarded_arrival { port } {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set own {}
  foreach clock [all_clocks] {
    if { $name in [lmap source [get_property $clock sources] { get_full_name $source }] } {
      lappend own [get_name $clock]
    }
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] != 1 } {
    failure "$name: [llength $clocks] clocks reach the forwarded port, one expected"
    return {none none}
  }
  set clock [lindex $clocks 0]
  if { $clock ni $own } {
    failure "$name: $clock reaches the port, but the port is the source of [join $own {, }]"
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    failure "no rising arrival of $clock at $name"
    return {none none}
  }
  return [list $late $early]
}

set table [open $table_file w]
puts $table "side\tcorner\tgroup\tport\tclock\tarc\tps"
set rows 0
foreach {group clock direction patterns} $groups {
  set period [dict get $periods $clock]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if { $direction == "input" } {
      set setup [worst_slack max startpoint_clock $clock -from $port]
      set hold [worst_slack min startpoint_clock $clock -from $port]
      set values [list setup [expr { $setup == {} ? "none" : $period - $setup }] \
        hold [expr { $hold == {} ? "none" : -$hold }]]
    } elseif { $group == "forwarded" && $side == "flat" } {
      lassign [forwarded_arrival $port] late early
      set values [list output_late $late output_early $early]
    } else {
      set late [worst_slack max endpoint_clock $clock -to $port]
      set early [worst_slack min endpoint_clock $clock -to $port]
      set values [list output_late [expr { $late == {} ? "none" : $period - $late }] \
        output_early [expr { $early == {} ? "none" : $early }]]
    }
    foreach {arc value} $values {
      puts $table [join [list $side $corner $group $name $clock $arc \
        [expr { $value == "none" ? "none" : [format %.2f $value] }]] "\t"]
      incr rows
    }
  }
}
close $table
puts "handoff timing $side $corner: $rows rows in $table_file[expr { [llength $failures] ? ": FAIL" : ": PASS" }]"
exit [expr { [llength $failures] > 0 }]

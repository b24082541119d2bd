global scan_block scan_sources
set db [ord::get_db]
set scan_block [ord::get_db_block]
set scan_sources [dict create]
set ignored_ports {scan_clk scan_mode scan_en}

proc port_index { name } {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# clock source of a net: the ports and registers that it is traced back to
# through buffers, clock gates (clock pin only) and clock muxes
proc clock_sources { net } {
  global scan_sources
  set key [$net getName]
  if { [dict exists $scan_sources $key] } {
    return [dict get $scan_sources $key]
  }
  dict set scan_sources $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found "port:[$bterm getName]"
    }
  }
  set driver [driver_of $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] } {
      lappend found "register:[$inst getName]"
    } else {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        if { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] != "CLK" } {
          continue
        }
        lappend found {*}[clock_sources [$iterm getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set scan_sources $key $found
  return $found
}

# a buffer or inverter of any name: one signal input, one output, no state
proc single_input { inst } {
  set master [$inst getMaster]
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]] || [$master isBlock] } {
    return "NULL"
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  if { [llength $inputs] == 1 && $outputs == 1 } {
    return [lindex $inputs 0]
  }
  return "NULL"
}

proc tied_off { net } {
  set driver [driver_of $net]
  while { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      return 1
    }
    set input [single_input $inst]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return 0
    }
    set driver [driver_of [$input getNet]]
  }
  return 1
}

# free chain ports
# Scan inputs that drive nothing and scan outputs tied off in the netlist.
set chain_ports {}
foreach bterm [$scan_block getBTerms] {
  if { ![string match {scan_in\[*\]} [$bterm getName]] } {
    continue
  }
  set index [port_index [$bterm getName]]
  set output [$scan_block findBTerm "scan_out\[$index\]"]
  if { $output == "NULL" } {
    continue
  }
  if { [llength [[$bterm getNet] getITerms]] == 0 && [tied_off [$output getNet]] } {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
if { [llength $chain_ports] != $::env(SCAN_CHAINS) } {
  utl::error FLW 920 "found [llength $chain_ports] free scan port pairs, expected $::env(SCAN_CHAINS)"
}

# flops by clock tree
set domains [dict create]
foreach inst [$scan_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set sources {}
  foreach source [clock_sources [[$inst findITerm CLK] getNet]] {
    if { [string range $source 5 end] ni $ignored_ports } {
      lappend sources $source
    }
  }
  dict lappend domains [join $sources +] $inst
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}

# chains per tree
# Every tree gets at least one chain and the rest go by size, so that the
# chains come out about equally long. Only a level with more trees than
# chains strings trees together, with a lockup latch at each change.
set chain_count [llength $chain_ports]
set order [lsort -decreasing -integer -index 1 \
  [lmap {domain flops} $domains { list $domain [llength $flops] }]]
set allotment [dict create]
if { [llength $order] <= $chain_count } {
  foreach entry $order {
    dict set allotment [lindex $entry 0] 1
  }
  for { set left [expr { $chain_count - [llength $order] }] } { $left > 0 } { incr left -1 } {
    set best ""
    set best_length 0
    foreach entry $order {
      lassign $entry domain size
      set length [expr { double($size) / [dict get $allotment $domain] }]
      if { $length > $best_length } {
        set best $domain
        set best_length $length
      }
    }
    dict incr allotment $best
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# location order
# A tree's flops are cut into as many slices as it has chains, along the long
# side of their spread, and each slice is walked in a serpentine of 5 um bands.
proc serpentine { flops slices } {
  set points [lmap inst $flops { list $inst {*}[center $inst] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $spread_x >= $spread_y } {
    set long 1
    set short 2
  } else {
    set long 2
    set short 1
  }
  set points [lsort -integer -index $long $points]
  set band [ord::microns_to_dbu 5.0]
  set chains {}
  set count [llength $points]
  for { set slice 0 } { $slice < $slices } { incr slice } {
    set first [expr { $slice * $count / $slices }]
    set last [expr { ($slice + 1) * $count / $slices - 1 }]
    set keyed {}
    foreach point [lrange $points $first $last] {
      set row [expr { [lindex $point $short] / $band }]
      set along [lindex $point $long]
      if { $row % 2 } {
        set along [expr { -$along }]
      }
      lappend keyed [list [lindex $point 0] $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend chains [lmap entry $keyed { lindex $entry 0 }]
  }
  return $chains
}

set chains {}
if { [dict size $allotment] > 0 } {
  dict for {domain slices} $allotment {
    lappend chains {*}[serpentine [dict get $domains $domain] $slices]
  }
} else {
  set all {}
  foreach entry $order {
    lappend all {*}[lindex [serpentine [dict get $domains [lindex $entry 0]] 1] 0]
  }
  set count [llength $all]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend chains [lrange $all [expr { $chain * $count / $chain_count }] \
      [expr { ($chain + 1) * $count / $chain_count - 1 }]]
  }
}

proc flop_domain { inst } {
  global scan_sources
  return [clock_sources [[$inst findITerm CLK] getNet]]
}

proc output_net { block inst } {
  set output [$inst findITerm QN]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
  }
  return [$output getNet]
}

# stitching
set lockups 0
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach chain $chains port $chain_ports {
  set input_net [[$scan_block findBTerm "scan_in\[$port\]"] getNet]
  set previous ""
  foreach flop $chain {
    if { $previous == "" } {
      [$flop findITerm SI] connect $input_net
    } else {
      set shift_net [output_net $scan_block $previous]
      if { [flop_domain $previous] != [flop_domain $flop] } {
        set latch [odb::dbInst_create $scan_block $latch_master "scan_lockup_$lockups"]
        set latch_net [odb::dbNet_create $scan_block "scan_lockup_${lockups}_net"]
        [$latch findITerm D] connect $shift_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[center $flop]
        $latch setPlacementStatus PLACED
        set shift_net $latch_net
        incr lockups
      }
      [$flop findITerm SI] connect $shift_net
    }
    set previous $flop
  }

  set out_net [[$scan_block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect [output_net $scan_block $previous]
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[center $previous]
  $buffer setPlacementStatus PLACED
  utl::info FLW 921 "scan chain $port: [llength $chain] flops, clock [join [flop_domain [lindex $chain 0]] +]"
}
utl::info FLW 922 "[llength $chains] scan chains, $total flops, [dict size $domains] clock trees, $lockups lockup latches"

# the clock mux whose functional input a clock port drives, through any tree buffers on the way
proc root_mux_of_port { port } {
  set muxes {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $nets] && ![llength $muxes] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [string match "*_mux.u_mux" [$inst getName]] } {
          lappend muxes $inst
        } elseif { [string match "BUF*" [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if { [llength $muxes] != 1 } {
    utl::error FLW 971 "port $port reaches [llength $muxes] clock muxes, not one"
  }
  return [lindex $muxes 0]
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# a placed buffer from a net to some of its loads; returns the buffer's output net
proc buffer_loads { net loads cell name location } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  # wrapper cells are dont_touch, which also bars moving their pins
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend ::clock_cells $buffer $output
  estimate_parasitics -placement
  return $output
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slow_arrival { iterm clock } {
  return [rising_arrival [get_pins [pin_name $iterm]] $clock slow]
}

# buffers ahead of every load of a root until the domain's mean reaches a target
proc delay_root { net clock target name location } {
  set first $net
  set count 0
  set mean [lindex [domain_means slow $clock] 1]
  set previous $mean
  set step 0
  while { $mean < $target - $step / 2 } {
    set net [buffer_loads $net [loads_of $net] $::env(CLOCK_ROOT_CELL) ${name}$count $location]
    incr count
    set mean [lindex [domain_means slow $clock] 1]
    set step [expr { $mean - $previous }]
    set previous $mean
    if { $step <= 0 } {
      utl::error FLW 975 "a buffer at the root of $clock added no delay"
    }
  }
  utl::info FLW 976 [format "%s root delayed by %d buffers, mean %.1f ps against %.1f" $clock $count $mean $target]

  # A root cell adds about 20 ps, so a trim cell ahead of the first one, where it drives that cell alone, takes the
  # mean nearer the target when it falls short.
  if { $count == 0 || $mean >= $target } {
    return
  }
  set error [expr { $target - $mean }]
  set trim_net [buffer_loads $first [loads_of $first] $::env(CLOCK_ROOT_CELL) ${name}_trim $location]
  set trim [[ord::get_db_block] findInst ${name}_trim]
  set best {}
  foreach cell $::env(CLOCK_TRIM_CELLS) {
    $trim swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [lindex [domain_means slow $clock] 1]
    if { abs($trial - $target) < $error } {
      set best $cell
      set error [expr { abs($trial - $target) }]
    }
  }
  if { $best != {} } {
    $trim swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    utl::info FLW 978 [format "%s root trimmed by %s, mean %.1f ps against %.1f" $clock $best \
      [lindex [domain_means slow $clock] 1] $target]
    return
  }
  foreach iterm [loads_of $trim_net] {
    $iterm disconnect
    $iterm connect $first
  }
  set ::clock_cells [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $::clock_cells $trim] $trim_net]
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $trim_net
  estimate_parasitics -placement
}

# scan_clk from its port through a buffer there, then along a chain of repeaters, one at each pin of the list in
# its order, each driving its own pin and the next repeater; a long scan_clk net would break the slew limit
proc buffer_scan_clock { cell far_pins } {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_clk]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax]) }]
  set net [buffer_loads [$port getNet] [loads_of [$port getNet]] $cell scan_clk_port_buffer [list $x $y]]
  for { set index 0 } { $index < [llength $far_pins] } { incr index } {
    set pin [lindex $far_pins $index]
    set location [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]]
    set net [buffer_loads $net [lrange $far_pins $index end] $cell scan_clk_repeater$index $location]
  }
  utl::info FLW 986 "scan_clk buffered at its port and at [llength $far_pins] partition pins"
}

# where scan_clk must leave a root mux so that its tree keeps the functional offset to the sample tree in shift
proc functional_test_arrival { mux clock sample_mux } {
  set offset [expr { [slow_arrival [$mux findITerm Y] $clock] - [slow_arrival [$sample_mux findITerm Y] clk_smp] }]
  return [expr { [slow_arrival [$sample_mux findITerm Y] scan_clk] + $offset }]
}

# insertion of a root mux's own tree, from its output to the domain mean
proc tree_insertion { mux clock } {
  return [expr { [lindex [domain_means slow $clock] 1] - [slow_arrival [$mux findITerm Y] $clock] }]
}

# buffers on a root mux's test input until scan_clk, or the copy of it that the mux output carries, leaves the
# mux at a target arrival
proc delay_test_input { mux test_clock target cell name } {
  set test_pin [$mux findITerm B1]
  set output [$mux findITerm Y]
  set count 0
  set arrival [slow_arrival $output $test_clock]
  if { $arrival == {} } {
    utl::error FLW 988 "$test_clock does not reach [$mux getName]"
  }
  set step 0
  while { $arrival < $target - $step / 2 } {
    set before $arrival
    buffer_loads [$test_pin getNet] [list $test_pin] $cell ${name}$count [$mux getLocation]
    incr count
    set arrival [slow_arrival $output $test_clock]
    set step [expr { $arrival - $before }]
    if { $step <= 0 } {
      utl::error FLW 979 "a buffer at the test input of [$mux getName] added no delay"
    }
  }
  utl::info FLW 980 [format "%s test input delayed by %d buffers, %.1f ps against %.1f" \
    [$mux getName] $count $arrival $target]
}

# a faster flavour of a cell, wrapper cells included, whose dont_touch bars the swap
proc swap_to_slvt { inst } {
  regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast_name
  set fast_master [[ord::get_db] findMaster $fast_name]
  if { $fast_master == "NULL" || $fast_name == [[$inst getMaster] getName] } {
    return
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $fast_master
  $inst setDoNotTouch $kept
}

# Levels of the clock-generation chain, one above the other on one line of buffers from the tap, each at its
# target arrival. Coarse buffers come first, then one trim buffer whose cell is chosen to land nearest the target,
# since the coarse cell alone puts a level up to half its delay off and a step twice that.
proc chain_levels { tap_net levels targets center } {
  set block [ord::get_db_block]
  set previous [slow_arrival [lindex [dict get $levels 0] 0] clk_smp]
  foreach level [lsort -integer [dict keys $targets]] {
    set later {}
    foreach pin_level [lsort -integer [dict keys $levels]] {
      if { $pin_level >= $level } {
        lappend later {*}[dict get $levels $pin_level]
      }
    }
    set target [dict get $targets $level]
    set count 0
    set arrival [slow_arrival [lindex $later 0] clk_smp]
    while { $target - $arrival > $::env(CLOCK_TRIM_RANGE) } {
      set tap_net [buffer_loads $tap_net $later $::env(CLOCK_TAP_CELL) clk_gen_step${level}_$count $center]
      incr count
      set arrival [slow_arrival [lindex $later 0] clk_smp]
    }
    set name clk_gen_step${level}_$count
    set tap_net [buffer_loads $tap_net $later [lindex $::env(CLOCK_TRIM_CELLS) 0] $name $center]
    set trim [$block findInst $name]
    set best {}
    foreach cell $::env(CLOCK_TRIM_CELLS) {
      $trim swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [expr { abs([slow_arrival [lindex $later 0] clk_smp] - $target) }]
      if { $best == {} || $error < $best_error } {
        set best $cell
        set best_error $error
      }
    }
    $trim swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set arrival [slow_arrival [lindex $later 0] clk_smp]
    utl::info FLW 977 [format "clock-generation level %d: %d buffers and %s, %.1f ps against %.1f, step %.1f ps" \
      $level $count $best $arrival $target [expr { $arrival - $previous }]]
    set previous $arrival
  }
  return $tap_net
}

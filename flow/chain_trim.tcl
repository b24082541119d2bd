# Reset chain steps on the routed database
# Routing lengthens single steps of the chain over the tree stage's estimate (the top's by up to 9 ps on run R9,
# two of them over the plan's 60 ps). The chain's buffers are swapped between threshold flavours, whose layouts
# are the same, so that no wire changes. Each cell's effect is measured on extracted wires at the slow corner, and
# the fewest swaps are kept that bring every step to CHAIN_STEP_AIM, or as near as any set does. The top level
# must stay within CHAIN_CROSSING_MAX of the latest of the divided domains' reset registers (CHAIN_RESET_REGISTERS,
# each named with its clock), and the port register
# (CHAIN_PORT_REGISTER) may only come earlier, by at most CHAIN_PORT_SHIFT_MAX: at the tile the rst_n register,
# whose hold has only the 60 ps minimum budget, and in a partition s0, which sign-off holds near the sample mean.
source $::env(HOOK_DIR)/clock_report.tcl
source $::env(HOOK_DIR)/clock_procs.tcl
global level_pins port_pin reset_pins level_count base reset_arrival options best current

set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/chain_trim.spef
read_spef $::env(RESULTS_DIR)/chain_trim.spef

# chain levels and their buffers
set level_pins [dict create]
set port_pin {}
set reset_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match "*.u_divider.*" $name] && [$inst findITerm CLK] != "NULL" } {
    dict lappend level_pins 0 [$inst findITerm CLK]
  } elseif { [regexp {\.u_reset[a-z_]*\.step_q\\?\[([0-9]+)\\?\]} $name -> index] && $index <= 9 } {
    dict lappend level_pins [expr { $index <= 4 ? 5 - $index : $index - 4 }] [$inst findITerm CLK]
  }
  # the port register and the divided domains' reset registers, named without escapes
  set plain [string map {\\ {}} $name]
  if { [string first $::env(CHAIN_PORT_REGISTER) $plain] == 0 } {
    set port_pin [$inst findITerm CLK]
  }
  foreach entry $::env(CHAIN_RESET_REGISTERS) {
    lassign [split $entry :] register clock
    if { [string first $register $plain] == 0 } {
      lappend reset_pins [list [$inst findITerm CLK] $clock]
    }
  }
}
set level_count [expr { [dict size $level_pins] - 1 }]
if { $level_count < 3 || ![dict exists $level_pins 0] || $port_pin == {}
     || [llength $reset_pins] != [llength $::env(CHAIN_RESET_REGISTERS)] } {
  utl::error FLW 960 "reset chain not found: [dict size $level_pins] levels, port register '$port_pin',\
    [llength $reset_pins] of the reset registers $::env(CHAIN_RESET_REGISTERS)"
}
set cells [dict create]
for { set level 1 } { $level <= $level_count } { incr level } {
  dict set cells $level {}
  for { set count 0 } { [set inst [$block findInst clk_gen_step${level}_$count]] != "NULL" } { incr count } {
    dict lappend cells $level $inst
  }
  if { [llength [dict get $cells $level]] == 0 } {
    utl::error FLW 961 "chain level $level has no buffers clk_gen_step${level}_*"
  }
}

proc chain_arrivals {} {
  set arrivals {}
  for { set level 0 } { $level <= $::level_count } { incr level } {
    lappend arrivals [slow_arrival [lindex [dict get $::level_pins $level] 0] clk_smp]
  }
  lappend arrivals [slow_arrival $::port_pin clk_smp]
  return $arrivals
}

proc chain_steps { arrivals } {
  set steps {}
  for { set level 1 } { $level <= $::level_count } { incr level } {
    lappend steps [expr { [lindex $arrivals $level] - [lindex $arrivals $level-1] }]
  }
  return $steps
}

proc flavours { inst } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem] } {
    return {}
  }
  return [lmap flavour {R L SL} { string cat $stem $flavour }]
}

proc swap { inst cell } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $inst setDoNotTouch $kept
}

# effect of each flavour of each buffer on every level and the port register
set base [chain_arrivals]
# the latest of the divided domains' reset registers
proc reset_arrival {} {
  return [tcl::mathfunc::max {*}[lmap entry $::reset_pins { slow_arrival {*}$entry }]]
}
set reset_arrival [reset_arrival]
set options [dict create]
dict for {level insts} $cells {
  set choices [list [list 0 [lrepeat [llength $base] 0.0] {}]]
  foreach inst $insts {
    set own [[$inst getMaster] getName]
    set next {}
    foreach cell [flavours $inst] {
      if { $cell == $own } {
        set effect [lrepeat [llength $base] 0.0]
        set swaps {}
      } else {
        swap $inst $cell
        set effect [lmap after [chain_arrivals] before $base { expr { $after - $before } }]
        swap $inst $own
        set swaps [list [list $inst $cell]]
      }
      foreach choice $choices {
        lassign $choice count sum list
        lappend next [list [expr { $count + [llength $swaps] }] \
          [lmap a $sum b $effect { expr { $a + $b } }] [concat $list $swaps]]
      }
    }
    if { [llength $next] } {
      set choices $next
    }
  }
  dict set options $level $choices
}

proc key_before { key other } {
  foreach a $key b $other {
    if { $a != $b } {
      return [expr { $a < $b }]
    }
  }
  return 0
}

# search over the swaps of every level
proc search { level shifts } {
  if { $level > $::level_count } {
    set arrivals [lmap a $::base s $shifts { expr { $a + $s } }]
    set worst [tcl::mathfunc::max {*}[lmap step [chain_steps $arrivals] { expr { abs($step) } }]]
    set port_shift [lindex $shifts end]
    if { $::reset_arrival - [lindex $arrivals $::level_count] > $::env(CHAIN_CROSSING_MAX)
         || $port_shift > 0.05 || $port_shift < -$::env(CHAIN_PORT_SHIFT_MAX) } {
      return
    }
    # Steps up to CHAIN_STEP_AIM count alike; among those, fewer swaps, then the smaller crossing and port shift.
    set key [list [expr { round(10 * max($worst, $::env(CHAIN_STEP_AIM))) }] [llength $::current] \
      [expr { round(10 * ($::reset_arrival - [lindex $arrivals $::level_count])) }] [expr { round(-10 * $port_shift) }]]
    if { $::best == {} || [key_before $key [lindex $::best 0]] } {
      set ::best [list $key $::current]
    }
    return
  }
  foreach choice [dict get $::options $level] {
    lassign $choice count effect swaps
    set saved $::current
    lappend ::current {*}$swaps
    search [expr { $level + 1 }] [lmap a $shifts b $effect { expr { $a + $b } }]
    set ::current $saved
  }
}
set best {}
set current {}
search 1 [lrepeat [llength $base] 0.0]

set before_steps [chain_steps $base]
utl::info FLW 962 [format "reset chain steps %s ps, top level %.1f ps before the latest reset register" \
  [join [lmap step $before_steps { format %.1f $step }] " "] [expr { $reset_arrival - [lindex $base $level_count] }]]
if { $best == {} } {
  utl::warn FLW 963 "no set of swaps keeps the crossing and the port register; chain left as routed"
} else {
  foreach pair [lindex $best 1] {
    lassign $pair inst cell
    utl::info FLW 964 "[$inst getName]: [[$inst getMaster] getName] to $cell"
    swap $inst $cell
  }
  # the figures after the swaps on a new extraction
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/chain_trim.spef
  read_spef $::env(RESULTS_DIR)/chain_trim.spef
  set arrivals [chain_arrivals]
  utl::info FLW 965 [format "reset chain steps %s ps after %d swaps, top level %.1f ps before the latest reset register, port register %.1f ps (was %.1f)" \
    [join [lmap step [chain_steps $arrivals] { format %.1f $step }] " "] [llength [lindex $best 1]] \
    [expr { [reset_arrival] - [lindex $arrivals $level_count] }] [lindex $arrivals end] \
    [lindex $base end]]
}

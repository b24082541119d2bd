# Clock structure on the built trees. The dividers and the reset steps that align them are clock-generation
# registers. They leave the sample tree for a chain of their own from the sample root mux, so that the
# divided clocks start early. The sample and DAC trees are then delayed at their roots until their sinks lie
# CLOCK_DIVIDED_OFFSET before the sequencer sinks and level with them, and the levels of the chain are spread
# evenly between the dividers and the rst_sync port register.
source $::env(HOOK_DIR)/clock_report.tcl
source $::env(HOOK_DIR)/clock_procs.tcl

set block [ord::get_db_block]
set tap_cell $::env(CLOCK_TAP_CELL)
set root_cell $::env(CLOCK_ROOT_CELL)
set ::clock_cells {}

# clock roots
set smp_mux [root_mux_of_port clk_smp]
set smp_root [[$smp_mux findITerm Y] getNet]
set divided_clock clk_seq

# clock-generation group
# The chain steps down from s0 to the dividers and back up to s9 in equal steps: step k hangs on level 5 - k
# up to s4 and on level k - 4 from s5, so that s4 and s5, which give the dividers their phase, lie one step
# above them. s10 stays on the tree at the domain mean.
set dividers {}
array unset steps
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match "*.u_divider.*" $name] && [$inst findITerm CLK] != "NULL" } {
    lappend dividers $inst
  } elseif { [regexp {\.u_reset[a-z_]*\.step_q\\?\[([0-9]+)\\?\]} $name -> index] } {
    set steps($index) $inst
  }
}
# Synthesis removes the last step where its reset goes unused, as at the top.
set step_count [array size steps]
if { [llength $dividers] == 0 || $step_count < 6 || $step_count > 11 } {
  utl::error FLW 973 "found [llength $dividers] divider registers and $step_count reset steps"
}

# dividers at the loop ports
# Each divider goes next to its _o port, which sits beside clk_smp, with the output buffer and any inverter
# between them. A divider left where the placer put it drove its output buffer over some 25 um of wire.
set moved_dividers {}
set loop_cells {}
foreach port {clk_seq_o clk_dac_o} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set driver [[[$bterm getNet] getFirstOutput] getInst]
  set row 0
  while { [lsearch -exact $dividers $driver] < 0 } {
    if { [$driver findITerm A] == "NULL" || $row > 3 } {
      utl::error FLW 978 "$port is not driven through buffers and inverters by a divider register"
    }
    $driver setLocation [expr { max([$pin_box xMin] - [[$driver getMaster] getWidth] / 2, 0) }] \
      [expr { $row * [[$driver getMaster] getHeight] }]
    lappend loop_cells $driver
    incr row
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  $driver setLocation [expr { max([$pin_box xMin] - [[$driver getMaster] getWidth] / 2, 0) }] \
    [expr { $row * [[$driver getMaster] getHeight] }]
  lappend moved_dividers $driver
  lappend loop_cells $driver
}

# SLVT for the dividers, the inverters and output buffers behind them and the loop-back root muxes, which
# start every divided tree. The divided path from the tap sets the span of the reset chain.
foreach inst $loop_cells {
  swap_to_slvt $inst
}
foreach port {clk_seq_i clk_dac_i} {
  swap_to_slvt [root_mux_of_port $port]
}

# The dividers' next-state gates follow them, since a divider drives its output with an x1 cell.
foreach divider $moved_dividers {
  lassign [$divider getLocation] divider_x divider_y
  foreach iterm [$divider getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isClocked] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 5 } {
      continue
    }
    foreach neighbour [$net getITerms] {
      set inst [$neighbour getInst]
      if { $inst != $divider && [lsearch -exact $dividers $inst] < 0 && ![string match "*.u_buffer" [$inst getName]] } {
        $inst setLocation $divider_x $divider_y
      }
    }
  }
}
detailed_placement

set x 0
set y 0
foreach inst $dividers {
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
set center [list [expr { $x / [llength $dividers] }] [expr { $y / [llength $dividers] }]]

set levels [dict create]
foreach inst $dividers {
  dict lappend levels 0 [$inst findITerm CLK]
}
foreach index [array names steps] {
  set level [expr { $index <= 4 ? 5 - $index : $index - 4 }]
  if { $level <= 5 } {
    dict lappend levels $level [$steps($index) findITerm CLK]
    $steps($index) setLocation {*}$center
  }
}
set group_pins [concat {*}[dict values $levels]]

# divider tap
set tap_net $smp_root
for { set count 0 } { $count < $::env(CLOCK_TAP_BUFFERS) } { incr count } {
  set tap_net [buffer_loads $tap_net $group_pins $tap_cell clk_gen_tap$count $center]
}

# root delays
# The divided clocks' source latency follows the tap, so the constraints are read once the tap stands.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
set seq_mean [lindex [domain_means slow $divided_clock] 1]
set smp_loads {}
foreach iterm [loads_of $smp_root] {
  if { [[$iterm getInst] getName] != "clk_gen_tap0" } {
    lappend smp_loads $iterm
  }
}
lassign [$smp_mux getLocation] mux_x mux_y
set smp_tree [buffer_loads $smp_root $smp_loads $root_cell clk_smp_delay_root [list $mux_x $mux_y]]
delay_root $smp_tree clk_smp [expr { $seq_mean - $::env(CLOCK_DIVIDED_OFFSET) }] clk_smp_delay [list $mux_x $mux_y]
if { [$block findBTerm clk_dac_i] != "NULL" } {
  set dac_mux [root_mux_of_port clk_dac_i]
  set dac_root [[$dac_mux findITerm Y] getNet]
  set dac_tree [buffer_loads $dac_root [loads_of $dac_root] $root_cell clk_dac_delay_root [$dac_mux getLocation]]
  delay_root $dac_tree clk_dac $seq_mean clk_dac_delay [$dac_mux getLocation]
}

# chain steps
# The top level holds s0, the rst_sync port register, which sign-off wants within a twentieth of the period of
# the sample mean, and s9, from which the divided domains take their reset within the crossing bound.
set tap_arrival [slow_arrival [lindex [dict get $levels 0] 0] clk_smp]
set smp_mean [lindex [domain_means slow clk_smp] 1]
set divided_mean [tcl::mathfunc::max {*}[lmap clock {clk_seq clk_dac} { lindex [domain_means slow $clock] 1 }]]
set top_level [expr { max($smp_mean - $::env(CLOCK_PORT_LEAD), $divided_mean - $::env(CLOCK_RESET_LEAD)) }]
set step [expr { ($top_level - $tap_arrival) / 5 }]
set targets [dict create]
for { set level 1 } { $level <= 5 } { incr level } {
  dict set targets $level [expr { $tap_arrival + $level * $step }]
}
set tap_net [chain_levels $tap_net $levels $targets $center]

# shift clock
# scan_clk drives the root muxes straight from its port, which sign-off wants behind a buffer.
buffer_scan_clock $root_cell {}

# In shift the divided trees take scan_clk straight at their muxes, about the loop's length ahead of the
# sample tree. Delays at their test inputs restore the functional offset, so that the functional paths among
# the trees, which are the capture paths of every scan test, keep the hold slack that they have in func.
foreach {port clock} {clk_seq_i clk_seq clk_dac_i clk_dac} {
  set mux [root_mux_of_port $port]
  delay_test_input $mux scan_clk [functional_test_arrival $mux $clock $smp_mux] $tap_cell scan_${clock}_delay
}

# The repairs that follow would resize or remove the hand-placed cells.
global_connect
detailed_placement
foreach object $::clock_cells {
  $object setDoNotTouch 1
}
estimate_parasitics -placement

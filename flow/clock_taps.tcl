# Clock structure on the built trees. The dividers and the reset steps that align them are clock-generation
# registers. They leave the sample tree for a chain of their own from the sample root mux, so that the
# divided clocks start early. The sample and DAC trees are then delayed at their roots until their sinks lie
# CLOCK_DIVIDED_OFFSET before the sequencer sinks and level with them, and the steps of the chain are spread
# evenly between the dividers and the sample mean.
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
# Step k of the reset chain hangs |5 - k| taps above the dividers. The first and last steps stay on the tree,
# at the domain mean, since the first is the rst_sync port register.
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
  set level [expr { abs($index - 5) }]
  if { $level < 5 } {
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
# Each level adds buffers until it lies its share of the way from the dividers to the sample mean.
set tap_arrival [slow_arrival [lindex [dict get $levels 0] 0] clk_smp]
set smp_mean [lindex [domain_means slow clk_smp] 1]
set step [expr { ($smp_mean - $tap_arrival) / 5 }]
for { set level 1 } { $level < 5 } { incr level } {
  set later {}
  dict for {pin_level pins} $levels {
    if { $pin_level >= $level } {
      lappend later {*}$pins
    }
  }
  set target [expr { $tap_arrival + $level * $step }]
  set count 0
  set arrival [slow_arrival [lindex $later 0] clk_smp]
  set added 0
  while { $arrival < $target - $added / 2 } {
    set before $arrival
    set tap_net [buffer_loads $tap_net $later $tap_cell clk_gen_step${level}_$count $center]
    incr count
    set arrival [slow_arrival [lindex $later 0] clk_smp]
    set added [expr { $arrival - $before }]
  }
  utl::info FLW 977 [format "clock-generation level %d: %d buffers, %.1f ps against %.1f" $level $count $arrival $target]
}

# shift clock
# scan_clk drives the root muxes straight from its port, which sign-off wants behind a buffer.
buffer_scan_clock $root_cell {}

# The repairs that follow would resize or remove the hand-placed cells.
global_connect
detailed_placement
foreach object $::clock_cells {
  $object setDoNotTouch 1
}
estimate_parasitics -placement

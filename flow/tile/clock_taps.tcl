# Clock structure of the tile on the built trees. The partitions take clk_smp straight from the tile pin, and
# delay cells at each partition's pin bring it to CHANNEL_CLOCK_ARRIVAL, where the partition's own tree starts.
# The top's sample registers lie behind the root mux in tile_clocks and are delayed at the mux to
# CLOCK_SMP_INSERTION. The divider and its reset steps leave the sample tree for a tap chain from the root mux,
# which is delayed until the top's sequencer sinks reach CLOCK_DIVIDED_INSERTION, and the steps are spread
# evenly between the divider and the sample mean.
source $::env(HOOK_DIR)/clock_report.tcl
source $::env(HOOK_DIR)/clock_procs.tcl

set block [ord::get_db_block]
set tap_cell $::env(CLOCK_TAP_CELL)
set root_cell $::env(CLOCK_ROOT_CELL)
set ::clock_cells {}

# partition pins
# All four pins are brought to the latest of them where the tree leaves one later than the target.
set channel_pins {}
set pin_target $::env(CHANNEL_CLOCK_ARRIVAL)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk_smp] != "NULL" } {
    set pin [$inst findITerm clk_smp]
    lappend channel_pins $pin
    set pin_target [expr { max($pin_target, [slow_arrival $pin clk_smp]) }]
  }
}
foreach pin $channel_pins {
  set inst [$pin getInst]
  set location [list [[$pin getBBox] xMin] [[$block getCoreArea] yMin]]
  set net [$pin getNet]
  set arrival [slow_arrival $pin clk_smp]
  set count 0
  set added 0
  while { $arrival < $pin_target - $added / 2 } {
    set before $arrival
    set net [buffer_loads $net [list $pin] $tap_cell clk_[$inst getName]_delay$count $location]
    incr count
    set arrival [slow_arrival $pin clk_smp]
    set added [expr { $arrival - $before }]
    if { $added <= 0 } {
      utl::error FLW 982 "a buffer at [$inst getName]/clk_smp added no delay"
    }
  }
  utl::info FLW 983 [format "%s/clk_smp: %d buffers, %.1f ps against %.1f" [$inst getName] $count $arrival $pin_target]
}

# sample root of the top
set smp_mux [root_mux_of_port clk_smp]
set smp_root [[$smp_mux findITerm Y] getNet]
lassign [$smp_mux getLocation] mux_x mux_y

# clock-generation group
# Step k of the reset chain hangs |5 - k| taps above the divider. The first and last steps stay on the tree.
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
set step_count [array size steps]
if { [llength $dividers] == 0 || $step_count < 6 || $step_count > 11 } {
  utl::error FLW 973 "found [llength $dividers] divider registers and $step_count reset steps"
}
set center [[lindex $dividers 0] getLocation]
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
set tap_net [buffer_loads $smp_root $group_pins $tap_cell clk_gen_tap0 $center]

# sample registers of the top
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
set smp_loads {}
foreach iterm [loads_of $smp_root] {
  if { [[$iterm getInst] getName] != "clk_gen_tap0" } {
    lappend smp_loads $iterm
  }
}
set smp_tree [buffer_loads $smp_root $smp_loads $root_cell clk_smp_delay_root [list $mux_x $mux_y]]
delay_root $smp_tree clk_smp $::env(CLOCK_SMP_INSERTION) clk_smp_delay [list $mux_x $mux_y]

# divider tap
# Every buffer ahead of the group delays the top's sequencer tree by the same amount.
set count 1
set seq_mean [lindex [domain_means slow clk_seq] 1]
set added 0
while { $seq_mean < $::env(CLOCK_DIVIDED_INSERTION) - $added / 2 } {
  set before $seq_mean
  set tap_net [buffer_loads $tap_net $group_pins $tap_cell clk_gen_tap$count $center]
  incr count
  set seq_mean [lindex [domain_means slow clk_seq] 1]
  set added [expr { $seq_mean - $before }]
  if { $added <= 0 } {
    utl::error FLW 984 "a buffer on the divider tap added no delay"
  }
}
utl::info FLW 985 [format "divider tap: %d buffers, clk_seq mean %.1f ps against %.1f" $count $seq_mean \
  $::env(CLOCK_DIVIDED_INSERTION)]

# chain steps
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
# The partitions' scan_clk pins lie up to 400 um from the port, so a chain of repeaters runs west to east.
set scan_pins {}
foreach pin $channel_pins {
  set scan_pin [[$pin getInst] findITerm scan_clk]
  lappend scan_pins [list [lindex [[$pin getInst] getLocation] 0] $scan_pin]
}
buffer_scan_clock $root_cell [lmap entry [lsort -integer -index 0 $scan_pins] { lindex $entry 1 }]

# The repairs that follow would resize or remove the hand-placed cells.
global_connect
detailed_placement
foreach object $::clock_cells {
  $object setDoNotTouch 1
}
estimate_parasitics -placement

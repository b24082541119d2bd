# Clock structure of the tile on the built trees. The partitions take clk_smp straight from the tile pin, and
# delay cells at each partition's pin bring it to the sample target less the partition's own insertion.
# The top's sample registers lie behind the root mux in tile_clocks and are delayed at the mux to the sample
# target. The divider and its reset steps leave the sample tree for a tap chain from the root mux, which is
# delayed until the top's sequencer sinks keep the partitions' offset, and the levels of the chain are spread
# evenly between the divider and the step that the sequencer reset samples.
source $::env(HOOK_DIR)/clock_report.tcl
source $::env(HOOK_DIR)/clock_procs.tcl

set block [ord::get_db_block]
set tap_cell $::env(CLOCK_TAP_CELL)
set root_cell $::env(CLOCK_ROOT_CELL)
set ::clock_cells {}

# partition pins
# Each partition's clk_smp pin is brought to the sample target less the partition's own sample insertion, as its
# routed run measured it at the slow corner, so that its sinks reach the target from the tile pin.
set channel_means [dict create]
set corner {}
set report [open $::env(CHANNEL_CLOCK_REPORT)]
foreach line [split [read $report] \n] {
  regexp {^corner (\S+)} $line -> corner
  if { $corner == "slow" && [regexp {^(clk_\S+)\s+\d+\s+([-0-9.]+)} $line -> domain mean] } {
    dict set channel_means $domain $mean
  }
}
close $report
foreach domain {clk_smp clk_seq clk_dac} {
  if { ![dict exists $channel_means $domain] } {
    utl::error FLW 987 "no slow-corner $domain mean in $::env(CHANNEL_CLOCK_REPORT)"
  }
}
set channel_offset [expr { max([dict get $channel_means clk_seq], [dict get $channel_means clk_dac]) \
  - [dict get $channel_means clk_smp] }]
# The partitions' offset between their sample and divided sinks is under the targets' 115 ps, so the sample
# target is moved to where both domains lie equally far inside their windows. The routed tile comes out earlier
# than the tree stage's estimate, by CLOCK_ROUTE_ALLOWANCE.
set smp_target [expr { ($::env(CLOCK_SMP_INSERTION) + $::env(CLOCK_DIVIDED_INSERTION) - $channel_offset) / 2.0 }]
set divided_target [expr { $smp_target + $channel_offset }]
if { abs($smp_target - $::env(CLOCK_SMP_INSERTION)) > 30 || abs($divided_target - $::env(CLOCK_DIVIDED_INSERTION)) > 30 } {
  utl::error FLW 990 [format "a partition offset of %.1f ps puts the means at %.1f and %.1f ps, not within 30 ps of %s and %s" \
    $channel_offset $smp_target $divided_target $::env(CLOCK_SMP_INSERTION) $::env(CLOCK_DIVIDED_INSERTION)]
}
set smp_target [expr { $smp_target + $::env(CLOCK_ROUTE_ALLOWANCE) }]
set divided_target [expr { $divided_target + $::env(CLOCK_ROUTE_ALLOWANCE) }]
set pin_target [expr { $smp_target - [dict get $channel_means clk_smp] }]
set channel_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk_smp] != "NULL" } {
    set pin [$inst findITerm clk_smp]
    lappend channel_pins $pin
    if { [slow_arrival $pin clk_smp] > $pin_target } {
      utl::error FLW 989 [format "%s/clk_smp arrives at %.1f ps, after its target of %.1f" [$inst getName] \
        [slow_arrival $pin clk_smp] $pin_target]
    }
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
  # The last buffer, which drives the pin alone, takes the flavour and size that bring the pin nearest its target.
  set cell {}
  if { $count > 0 } {
    set last [$block findInst clk_[$inst getName]_delay[expr { $count - 1 }]]
    set cell [[$last getMaster] getName]
    set error [expr { abs($arrival - $pin_target) }]
    foreach trial_cell [lsort -unique [concat $tap_cell $::env(CLOCK_TRIM_CELLS)]] {
      $last swapMaster [[ord::get_db] findMaster $trial_cell]
      estimate_parasitics -placement
      set trial [slow_arrival $pin clk_smp]
      if { abs($trial - $pin_target) < $error } {
        set cell $trial_cell
        set error [expr { abs($trial - $pin_target) }]
      }
    }
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set arrival [slow_arrival $pin clk_smp]
  }
  utl::info FLW 983 [format "%s/clk_smp: %d buffers, the last %s, %.1f ps against %.1f" [$inst getName] $count $cell \
    $arrival $pin_target]
}

# sample root of the top
set smp_mux [root_mux_of_port clk_smp]
set smp_root [[$smp_mux findITerm Y] getNet]
lassign [$smp_mux getLocation] mux_x mux_y

# clock-generation group
# The chain steps down from s0 to the divider and back up to s9 in equal steps: step k hangs on level 5 - k up
# to s4 and on level k - 4 from s5.
set dividers {}
array unset steps
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match "*.u_divider.*" $name] && [$inst findITerm CLK] != "NULL" } {
    lappend dividers $inst
  } elseif { [regexp {\.u_reset[a-z_]*\.step_q\\?\[([0-9]+)\\?\]} $name -> index] } {
    set steps($index) $inst
  } elseif { [string match "*.u_reset_align.seq_reset_q*" $name] } {
    set seq_reset $inst
  }
}
if { ![info exists seq_reset] } {
  utl::error FLW 993 "no sequencer reset register u_reset_align.seq_reset_q"
}
set step_count [array size steps]
if { [llength $dividers] == 0 || $step_count < 6 || $step_count > 11 } {
  utl::error FLW 973 "found [llength $dividers] divider registers and $step_count reset steps"
}
set center [[lindex $dividers 0] getLocation]

# The divided path from the tap sets the span of the reset chain, so the sequencer root mux is SLVT.
set seq_mux [$block findInst u_clocks.u_seq_mux.u_mux]
if { $seq_mux == "NULL" } {
  utl::error FLW 981 "no sequencer root mux u_clocks.u_seq_mux.u_mux"
}
swap_to_slvt $seq_mux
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
delay_root $smp_tree clk_smp $smp_target clk_smp_delay [list $mux_x $mux_y]

# divider tap
set count 1
set seq_mean [lindex [domain_means slow clk_seq] 1]
set top_seq_target $divided_target
set added 0
while { $seq_mean < $top_seq_target - $added / 2 } {
  set before $seq_mean
  set tap_net [buffer_loads $tap_net $group_pins $tap_cell clk_gen_tap$count $center]
  incr count
  set seq_mean [lindex [domain_means slow clk_seq] 1]
  set added [expr { $seq_mean - $before }]
  if { $added <= 0 } {
    utl::error FLW 984 "a buffer on the divider tap added no delay"
  }
}
# A tap cell adds about 20 ps, so the last one takes the flavour and size that bring the mean nearest the target.
set last [$block findInst clk_gen_tap[expr { $count - 1 }]]
set best [[$last getMaster] getName]
set error [expr { abs($seq_mean - $top_seq_target) }]
foreach cell [lsort -unique [concat $tap_cell $::env(CLOCK_TRIM_CELLS)]] {
  $last swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  set trial [lindex [domain_means slow clk_seq] 1]
  if { abs($trial - $top_seq_target) < $error } {
    set best $cell
    set error [expr { abs($trial - $top_seq_target) }]
  }
}
$last swapMaster [[ord::get_db] findMaster $best]
estimate_parasitics -placement
set seq_mean [lindex [domain_means slow clk_seq] 1]
utl::info FLW 985 [format "divider tap: %d buffers, the last %s, clk_seq mean %.1f ps against %.1f" $count $best $seq_mean \
  $top_seq_target]

# The sequencer reset register samples s9 across the crossing, so it leaves its leaf buffer for the net ahead
# of it, at the early end of its domain, and s9 can sit lower.
set reset_pin [$seq_reset findITerm CLK]
set reset_arrival [slow_arrival $reset_pin clk_seq]
set leaf [[[$reset_pin getNet] getFirstOutput] getInst]
if { [$leaf findITerm A] == "NULL" } {
  utl::error FLW 994 "the sequencer reset register's clock comes from [$leaf getName], not from a buffer"
}
$reset_pin disconnect
$reset_pin connect [[$leaf findITerm A] getNet]
estimate_parasitics -placement
utl::info FLW 995 [format "sequencer reset register ahead of %s: %.1f ps, was %.1f" [$leaf getName] \
  [slow_arrival $reset_pin clk_seq] $reset_arrival]

# chain steps
# The divided domains take their reset from s9 on the top level, which must lie within the crossing bound of their
# sinks. s0 on the same level takes rst_sync from the sample tree.
set tap_arrival [slow_arrival [lindex [dict get $levels 0] 0] clk_smp]
set smp_mean [lindex [domain_means slow clk_smp] 1]
set divided_mean [lindex [domain_means slow clk_seq] 1]
set top_level [expr { max($smp_mean - $::env(CLOCK_PORT_LEAD), $divided_mean - $::env(CLOCK_RESET_LEAD)) }]
set step [expr { ($top_level - $tap_arrival) / 5 }]
# The plan allows 60 ps a step. When the span asks for more, the top level comes lower instead: its crossing into
# the divided domains has room at the top (85.5 ps of 120 at SS on run R8), while a step of 60.6 ps here came out
# at 74.6 ps after routing, since a level that needs more than the trim range takes a second coarse cell.
if { $step > $::env(CLOCK_STEP_MAX) } {
  utl::info FLW 969 [format "chain step %.1f ps held to %.1f ps; top level at %.1f ps instead of %.1f" $step \
    $::env(CLOCK_STEP_MAX) [expr { $tap_arrival + 5 * $::env(CLOCK_STEP_MAX) }] $top_level]
  set step $::env(CLOCK_STEP_MAX)
}
set targets [dict create]
for { set level 1 } { $level <= 5 } { incr level } {
  dict set targets $level [expr { $tap_arrival + $level * $step }]
}
set tap_net [chain_levels $tap_net $levels $targets $center]

# rst_n port register
# Sign-off counts the rst_n budget from the mean of every clk_smp register of the top, the reset chain's
# included, and wants the port register within a twentieth of the period of it. The register therefore leaves
# the sample root for the chain level nearest that mean.
set port_register {}
set arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [regexp {pin_reset_q\\?\[0\\?\]} [$inst getName]] } {
    set port_register $inst
    continue
  }
  set arrival [slow_arrival $clock_pin clk_smp]
  if { $arrival != {} } {
    lappend arrivals $arrival
  }
}
if { $port_register == {} } {
  utl::error FLW 991 "no rst_n port register pin_reset_q\[0\]"
}
set register_mean [expr { [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
# The register stands by the west pin, far from the chain. A root cell beside the chain drives its clock wire,
# which on a chain level itself slowed that level's buffer by some 15 ps after routing, and behind a tap cell
# came in at 55 ps of slew, so that hold at SS missed by 0.2 ps (run R5).
set clock_pin [$port_register findITerm CLK]
set first_pin [lindex [dict get $levels 1] 0]
$clock_pin disconnect
$clock_pin connect [$first_pin getNet]
buffer_loads [$first_pin getNet] [list $clock_pin] $root_cell clk_gen_rst_n $center
set branch_delay [expr { [slow_arrival $clock_pin clk_smp] - [slow_arrival $first_pin clk_smp] }]
set best_level {}
dict for {level pins} $levels {
  set arrival [expr { [slow_arrival [lindex $pins 0] clk_smp] + $branch_delay }]
  if { $best_level == {} || abs($arrival - $register_mean) < abs($best_arrival - $register_mean) } {
    set best_level $level
    set best_arrival $arrival
  }
}
set branch_input [[$block findInst clk_gen_rst_n] findITerm A]
$branch_input disconnect
$branch_input connect [[lindex [dict get $levels $best_level] 0] getNet]
estimate_parasitics -placement
utl::info FLW 992 [format "rst_n port register below chain level %s at %.1f ps, register mean %.1f ps" $best_level \
  [slow_arrival $clock_pin clk_smp] $register_mean]
# The levels lie a chain step apart, so the nearest can still leave the register most of the window early: one
# at 29 ps before the mean at this stage came out 34.6 ps before it after routing, where sign-off allows 33.3
# (run R8). At the mean itself, rst_n's hold at SS failed by 2 ps, since its path has only the 60 ps minimum
# budget. A cell ahead of the branch's root cell, a tap cell or one of the trim cells, moves the register later;
# the choice, none included, is the one that puts it nearest CLOCK_PORT_REGISTER_LEAD before the mean.
set arrival [slow_arrival $clock_pin clk_smp]
set aim [expr { $register_mean - $::env(CLOCK_PORT_REGISTER_LEAD) }]
if { $arrival < $aim } {
  set level_net [$branch_input getNet]
  set trim_net [buffer_loads $level_net [list $branch_input] $tap_cell clk_gen_rst_n_trim $center]
  set trim [$block findInst clk_gen_rst_n_trim]
  set best {}
  set best_error [expr { abs($arrival - $aim) }]
  foreach cell [lsort -unique [concat $tap_cell $::env(CLOCK_TRIM_CELLS)]] {
    $trim swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set error [expr { abs([slow_arrival $clock_pin clk_smp] - $aim) }]
    if { $error < $best_error } {
      set best $cell
      set best_error $error
    }
  }
  if { $best != {} } {
    $trim swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    utl::info FLW 970 [format "rst_n port register behind %s at %.1f ps, was %.1f, aim %.1f" $best \
      [slow_arrival $clock_pin clk_smp] $arrival $aim]
  } else {
    set ::clock_cells [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $::clock_cells $trim] \
      $trim_net]
    $branch_input disconnect
    $branch_input connect $level_net
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $trim_net
    estimate_parasitics -placement
    utl::info FLW 970 [format "rst_n port register kept at %.1f ps, aim %.1f" [slow_arrival $clock_pin clk_smp] $aim]
  }
}

# The repairs leave the register's input alone, from the port on. Its 60 ps minimum budget covers hold at FF
# (+28 ps without delay cells), and a hold buffer there costs setup against the tile-wide mean, which flat timing
# checks (run R5: one buffer on the port net, -18.2 ps at SS; the input buffer resized to a delay cell, -13.9 ps).
set net [[$port_register findITerm D] getNet]
while { $net != "NULL" } {
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
    break
  }
  [$driver getInst] setDoNotTouch 1
  set net [[[$driver getInst] findITerm A] getNet]
}
if { [$net getBTermCount] == 0 } {
  utl::error FLW 996 "the rst_n register's input does not reach the port through single-input cells"
}

# shift clock
# The partitions' scan_clk pins lie up to 400 um from the port, so a chain of repeaters runs west to east.
set scan_pins {}
foreach pin $channel_pins {
  set scan_pin [[$pin getInst] findITerm scan_clk]
  lappend scan_pins [list [lindex [[$pin getInst] getLocation] 0] $scan_pin]
}
buffer_scan_clock $root_cell [lmap entry [lsort -integer -index 0 $scan_pins] { lindex $entry 1 }]

# In shift the top's sequencer tree takes scan_clk straight at its mux, ahead of the sample tree, and the hclk
# tree leaves the sequencer tree early. Delays at their test inputs put the sequencer tree at its functional
# offset and the hclk tree level with it, since the load bridge's paths run both ways between them.
set hclk_mux [root_mux_of_port hclk]
delay_test_input $seq_mux scan_clk_seq [functional_test_arrival $seq_mux clk_seq $smp_mux] $tap_cell scan_clk_seq_delay
set hclk_target [expr { [slow_arrival [$seq_mux findITerm Y] scan_clk_seq] + [tree_insertion $seq_mux clk_seq] \
  - [tree_insertion $hclk_mux hclk] }]
delay_test_input $hclk_mux scan_clk $hclk_target $tap_cell scan_hclk_delay

# The repairs that follow would resize or remove the hand-placed cells.
global_connect
detailed_placement
foreach object $::clock_cells {
  $object setDoNotTouch 1
}
estimate_parasitics -placement

# Hold repair as sign-off times it: one corner a session (CORNERS names one), with the constraints of one
# sign-off mode (REPAIR_SDC), the same uncertainty and on-chip variation. With two corners in one session a
# divided clock takes the slow corner's latency up to its divider at the fast one too, and with the flow's
# constraints, whose scan control is free, the functional clocks are timed into the scan inputs, where no mode
# has a path; both asked for hold buffers that sign-off does not need.
#
#   REPAIR_INPUT   database in RESULTS_DIR that the session starts from
#   REPAIR_OUTPUT  database in RESULTS_DIR that it writes
#   REPAIR_SDC     the sign-off mode's constraints
#   REPAIR_ROUTED  1 on a routed database: repair on extracted wires and route the changed nets again
#   REPAIR_SETUP   1 to repair setup too (the slow corner's functional session)
#   REPAIR_CLOCKS  1 to even out the routed trees first (the slow corner's functional session)
#   hold slack aimed for: HOLD_SLACK_MARGIN before routing, ECO_HOLD_MARGIN after it (ps)
#   ROUTED_HOLD_GUARD  optional constraints added in the routed sessions at the fast corner
#   ROUTED_CHAIN_TRIM  optional script run after the routed trees are evened out
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "a hold repair session loads one corner, not '$::env(CORNERS)'"
}
read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(HOOK_DIR)/report_timing.tcl

set margin [expr { $::env(REPAIR_ROUTED) ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) }]
set corner $::env(CORNERS)
set mode [file rootname [file tail $::env(REPAIR_SDC)]]
# A level may give the routed sessions at the fast corner a guard (ROUTED_HOLD_GUARD, a file of constraints read
# after the mode's) where sign-off's extraction reads one tree later than the flow's.
if { $::env(REPAIR_ROUTED) && $corner eq "fast" && [info exists ::env(ROUTED_HOLD_GUARD)]
     && $::env(ROUTED_HOLD_GUARD) ne "" } {
  source $::env(ROUTED_HOLD_GUARD)
}
set hold_cells_before [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]

proc worst_slacks { label } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "repair_hold %s %s: worst setup %.1f ps, worst hold %.1f ps" $::mode $label $setup $hold]
}
if { $::env(REPAIR_ROUTED) } {
  set extract_args [list -ext_model_file $::env(RCX_RULES)]
  set route_args [list -or_seed $::env(OR_SEED) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt]
  extract_parasitics {*}$extract_args
  if { $::env(REPAIR_CLOCKS) } {
    # Routing spreads the trees that were balanced on estimated wires, mostly behind the clock gates.
    repair_clock_tree -max_skew $::env(ECO_MAX_SKEW) -judge_by skew -extract_args $extract_args \
      -route_args $route_args
    # A level may even out its clock-generation chain here by swapping cell flavours (ROUTED_CHAIN_TRIM).
    if { [info exists ::env(ROUTED_CHAIN_TRIM)] && $::env(ROUTED_CHAIN_TRIM) ne "" } {
      source $::env(ROUTED_CHAIN_TRIM)
    }
  }
  # A round is kept for any gain, so that one endpoint that does not improve holds back no other. Setup repair
  # keeps the hold buffers of earlier sessions, and hold repair pads only the ends that miss the margin.
  set repair_args [list -hold_margin $margin -all_gains -extract_args $extract_args -route_args $route_args \
    -repair_args [list -skip_buffer_removal] -hold_args [list -hold_missed_only]]
  repair_routed_timing {*}$repair_args
  if { ![design_is_routed] } {
    error "nets left unrouted after the repair"
  }
} else {
  estimate_parasitics -placement
  worst_slacks "$corner before"
  if { $::env(REPAIR_SETUP) } {
    # Setup repair keeps the hold buffers of earlier sessions.
    repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  }
  # A level may raise the cap on new hold buffers (HOLD_MAX_BUFFER_PERCENT).
  set cap_args {}
  if { [info exists ::env(HOLD_MAX_BUFFER_PERCENT)] && $::env(HOLD_MAX_BUFFER_PERCENT) ne "" } {
    set cap_args [list -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)]
  }
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose {*}$cap_args
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

set hold_cells_after [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
worst_slacks "$corner after"
puts "repair_hold $mode $corner: hold cells $hold_cells_before before, $hold_cells_after after"
# per-clock slacks of this corner and mode: setup at the slow corner, hold at both
if { $corner eq "slow" } {
  report_clock_slacks $::env(RUN_LOG_NAME_STEM) {max slow min slow}
} else {
  report_clock_slacks $::env(RUN_LOG_NAME_STEM) {min fast}
}
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)

# clock-generation chain and root delays, on the built trees
source $::env(CLOCK_TAPS_TCL)

# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before setup is repaired. Hold is repaired in the sessions
# that follow, one corner and one sign-off mode each.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

source $::env(HOOK_DIR)/report_timing.tcl
# setup alone: hold is judged in the sessions that repair it
report_clock_slacks 4_cts {max slow}
report_clock_arrivals 4_cts $::env(CLOCK_DOMAINS)

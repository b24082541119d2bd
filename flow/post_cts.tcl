# clock-generation chain and root delays, on the built trees
source $::env(CLOCK_TAPS_TCL)

# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(HOOK_DIR)/report_timing.tcl
report_clock_slacks 4_cts
report_clock_arrivals 4_cts $::env(CLOCK_DOMAINS)

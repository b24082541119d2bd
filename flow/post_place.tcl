source $::env(HOOK_DIR)/report_timing.tcl
report_clock_slacks 3_place

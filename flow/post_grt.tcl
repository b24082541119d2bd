source $::env(HOOK_DIR)/report_timing.tcl
report_clock_slacks 5_1_grt

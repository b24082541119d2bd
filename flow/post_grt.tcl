source $::env(HOOK_DIR)/report_timing.tcl
source $::env(HOOK_DIR)/clock_report.tcl
report_clock_slacks 5_1_grt
report_clock_arrivals 5_1_grt $::env(CLOCK_DOMAINS)

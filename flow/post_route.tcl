# timing of the routed design on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

source $::env(HOOK_DIR)/report_timing.tcl
source $::env(HOOK_DIR)/clock_report.tcl
report_clock_slacks 5_route
report_clock_arrivals 5_route $::env(CLOCK_DOMAINS)

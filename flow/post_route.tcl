# timing of the routed design on extracted parasitics, read back so that every timer sees them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

source $::env(HOOK_DIR)/report_timing.tcl
source $::env(HOOK_DIR)/clock_report.tcl
report_clock_slacks 5_2_route
report_clock_arrivals 5_2_route $::env(CLOCK_DOMAINS)

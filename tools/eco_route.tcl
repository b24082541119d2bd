# fill, checks and reports on the routed database after the hold repair sessions (tools/repair_hold.tcl), with
# the flow's corners and constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_hold.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(HOOK_DIR)/report_timing.tcl
source $::env(HOOK_DIR)/clock_report.tcl
set extract_args [list -ext_model_file $::env(RCX_RULES)]
if { ![design_is_routed] } {
  error "nets left unrouted after the repair"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc_final.rpt
extract_parasitics -for_timing {*}$extract_args
# Setup at the slow corner; hold is judged in the repair sessions, one corner and mode each, as sign-off does.
report_clock_slacks 5_route {max slow}
report_clock_arrivals 5_route $::env(CLOCK_DOMAINS)
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

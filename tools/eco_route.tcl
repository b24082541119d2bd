# clock skew and hold repair on the routed database, before fill
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(HOOK_DIR)/report_timing.tcl
source $::env(HOOK_DIR)/clock_report.tcl
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]

# Routing spreads the trees that were balanced on estimated wires, mostly behind the clock gates.
repair_clock_tree -max_skew $::env(ECO_MAX_SKEW) -judge_by skew -extract_args $extract_args -route_args $route_args

# A round is kept for any gain, so that one endpoint that does not improve holds back no other.
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -all_gains -extract_args $extract_args -route_args $route_args
if { ![design_is_routed] } {
  error "nets left unrouted after the repair"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc_final.rpt
extract_parasitics -for_timing {*}$extract_args
report_clock_slacks 5_route
report_clock_arrivals 5_route $::env(CLOCK_DOMAINS)
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

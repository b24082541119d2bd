source [file dirname [info script]]/load_corner.tcl
foreach spef $::env(SPEF_FILE) {
  read_spef $spef
}
foreach endpoint $::env(ENDPOINTS) {
  report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded \
    -fields {slew cap} -digits 2
}

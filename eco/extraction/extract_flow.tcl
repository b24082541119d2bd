# the routed sessions' extraction, written out for the other timers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules {*}[expr { [info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : "" }]
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

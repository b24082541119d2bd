source $::env(HOOK_DIR)/report_timing.tcl
# setup alone: hold is repaired and judged after the tree
report_clock_slacks 3_place {max slow}

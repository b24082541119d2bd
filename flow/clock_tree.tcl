# functional trees only
# scan_clk reaches every sink through the root muxes, and the tree builder would balance the divided trees
# with the sample tree under it. With scan_clk removed and the muxes held in their functional state, each
# divided tree starts at its own root. The constraints read after the tree restore both.
set_case_analysis 0 [get_ports scan_mode]
delete_clock [get_clocks scan_clk]

# options of the tree builder's own, which the tool's make include gives
set tool_args [expr { [info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {} }]
set ::env(CTS_ARGS) [concat [list -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable -repair_clock_nets] $tool_args]

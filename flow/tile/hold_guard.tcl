# Hold guard of the top's routed sessions at the fast corner
# Sign-off's extraction reads the top's sequencer tree later at FF than the flow's does, on its long M6 and M7
# nets: on run R8 the tree below its root mux came in 22 ps later, and the paths into it from the other trees
# missed hold at sign-off by up to 1.7 ps where the flow read them at the margin (a partition's ld_rdata pin in
# func, scan_in[35] in shift). Paths from the other trees into that tree are therefore repaired with 25 ps more
# in hand; paths inside it see the shift on both sides and keep the flow's margin.
set guard_hold [expr { 8 + 25 }]
if { [llength [get_clocks -quiet clk_seq]] } {
  set_clock_uncertainty -hold $guard_hold -from [get_clocks {clk_smp clk_seq_ch* clk_dac_ch*}] \
    -to [get_clocks clk_seq]
}
if { [llength [get_clocks -quiet scan_seq]] } {
  set_clock_uncertainty -hold $guard_hold -from [get_clocks {scan_clk scan_hclk scan_seq_ch* scan_dac_ch*}] \
    -to [get_clocks scan_seq]
}

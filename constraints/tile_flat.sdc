source [file join [file dirname [info script]] tile_func.sdc]

# Read on the tile linked with the partitions' own netlists. The clocks that the partition SDC creates on
# clk_seq_i and clk_dac_i are not read, because clk_seq_chN and clk_dac_chN, created on the _o pins above,
# already reach the partitions' divided trees through the loop-back with their divider path as source latency.

# waveform banks
# The partitions' banks have a typical view only, so they take twice the derate, as the top's table banks do.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

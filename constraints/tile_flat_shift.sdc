source [file join [file dirname [info script]] tile_shift.sdc]

# waveform banks
# The partitions' banks have a typical view only, so they take twice the derate, as the top's table banks do.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

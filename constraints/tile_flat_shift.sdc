source [file join [file dirname [info script]] tile_shift.sdc]

# waveform banks
# The partitions' banks have a typical view only, so they take twice the derate, as the top's table banks do.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# shift enable
# With scan_en held at 1 on the port, the timer takes the clock gates' rising arc from CLK to GCLK as disabled,
# although the cells pass the clock while their test enable is high, and every gated register is left without
# a clock. The constant is therefore set on the scan flops' enable pins alone, and the clock gates' test enables
# are timed from the port with the chains' budget of half the shift period.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

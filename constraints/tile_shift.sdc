# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table banks have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# shift mode: scan_clk at every clock root, dividers bypassed, chains shifting
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {clk_smp hclk}]

# partition loop-back
# The timing view keeps clk_seq_i and clk_dac_i as clock pins with arcs of their own. In this mode they carry the
# partition's dividers, which run on scan_clk, from the _o pins through the top's stub, so each gets a copy of
# scan_clk traced along that way. Every edge of the divided waveform is a scan_clk edge, and the copy keeps the
# scan_clk period.
foreach channel {0 1 2 3} {
  create_generated_clock -name scan_seq_ch$channel -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_channel_$channel/clk_seq_i]
  create_generated_clock -name scan_dac_ch$channel -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_channel_$channel/clk_dac_i]
}
set_clock_uncertainty -setup 150 [get_clocks {scan_seq_ch* scan_dac_ch*}]
set_clock_uncertainty -hold 8 [get_clocks {scan_seq_ch* scan_dac_ch*}]

# Inside each partition scan_mode selects scan_clk at every root mux, so the copies clock no register there and
# every view arc on them is false in this mode. Each copy is exclusive with scan_clk and with every other copy.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks scan_seq_ch0] -group [get_clocks scan_dac_ch0] -group [get_clocks scan_seq_ch1] -group [get_clocks scan_dac_ch1] \
  -group [get_clocks scan_seq_ch2] -group [get_clocks scan_dac_ch2] -group [get_clocks scan_seq_ch3] -group [get_clocks scan_dac_ch3]

# forwarded clocks
# The partitions' dividers keep running on scan_clk in this mode, so each DAC clock port carries scan_clk divided
# by four. fb_clk is taken behind the top's sequencer mux and carries scan_clk itself. They are clocks for the
# chip, not data, and get no output budget.
foreach channel {0 1 2 3} {
  create_generated_clock -name scan_dac_fwd$channel -source [get_ports scan_clk] -master_clock scan_clk -divide_by 4 [get_ports dac${channel}_clk]
}
create_generated_clock -name scan_seq_fwd -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports fb_clk]
set_clock_uncertainty -setup 150 [get_clocks {scan_dac_fwd* scan_seq_fwd}]
set_clock_uncertainty -hold 8 [get_clocks {scan_dac_fwd* scan_seq_fwd}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The chains get half the shift period outside. The functional ports get 4 ns each way, since hresetn reaches
# hresp through logic alone and two halves would leave that path nothing.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set shift_inputs [get_ports {rst_n fb_state[*] fb_valid start_strobe hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set shift_outputs [get_ports {dac*_word[*] tile_ready hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

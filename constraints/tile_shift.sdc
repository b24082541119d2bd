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
set_case_analysis 1 [get_ports scan_mode]

# shift enable
# With scan_en held at 1 on the port, the timer takes the clock gates' rising arc from CLK to GCLK as disabled,
# although the cells pass the clock while their test enable is high, and every gated register would be left
# without a clock. The constant is therefore set on the scan flops' enable pins alone, and the clock gates' test
# enables are timed from the port with the chains' budget of half the shift period.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]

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

# root trees
# In this mode the sequencer and hclk trees take scan_clk behind delays at their root muxes' test inputs, which
# keep the sequencer tree at its functional offset after the sample tree and the hclk tree level with it. Their
# ports are timed against the registers of their own tree, as in the functional mode, so each of the two roots
# carries a copy of scan_clk: the same edges, with the latency traced from the scan_clk port.
create_generated_clock -name scan_seq -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocks.u_seq_mux.u_mux/Y}]
create_generated_clock -name scan_hclk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocks.u_hclk_mux.u_mux/Y}]
set_clock_uncertainty -setup 150 [get_clocks {scan_seq scan_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_seq scan_hclk}]

# Inside each partition scan_mode selects scan_clk at every root mux, so the copies clock no register there and
# every view arc on them is false in this mode. Each copy is exclusive with scan_clk and its copies at the top's
# roots, and with every other partition copy.
set_clock_groups -logically_exclusive -group [get_clocks {scan_clk scan_seq scan_hclk}] \
  -group [get_clocks scan_seq_ch0] -group [get_clocks scan_dac_ch0] -group [get_clocks scan_seq_ch1] -group [get_clocks scan_dac_ch1] \
  -group [get_clocks scan_seq_ch2] -group [get_clocks scan_dac_ch2] -group [get_clocks scan_seq_ch3] -group [get_clocks scan_dac_ch3]

# forwarded clocks
# The partitions' dividers keep running on scan_clk in this mode, so each DAC clock port carries scan_clk divided
# by four. fb_clk is taken behind the top's sequencer mux and carries its copy of scan_clk. They are clocks for the
# chip, not data, and get no output budget.
foreach channel {0 1 2 3} {
  create_generated_clock -name scan_dac_fwd$channel -source [get_ports scan_clk] -master_clock scan_clk -divide_by 4 [get_ports dac${channel}_clk]
}
create_generated_clock -name scan_seq_fwd -source [get_pins {u_clocks.u_seq_mux.u_mux/Y}] -master_clock scan_seq -divide_by 1 [get_ports fb_clk]
set_clock_uncertainty -setup 150 [get_clocks {scan_dac_fwd* scan_seq_fwd}]
set_clock_uncertainty -hold 8 [get_clocks {scan_dac_fwd* scan_seq_fwd}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The chains get half the shift period outside, against the mean of scan_clk. The functional ports get 4 ns each
# way, since hresetn reaches hresp through logic alone and two halves would leave that path nothing, each against
# the mean of the tree whose registers it meets, as in the functional mode: the sequencer's ports against scan_seq,
# the AHB ports against scan_hclk. The trees lie apart in this mode (the sequencer and hclk trees after the sample
# tree), and a budget against the mean of all of them would ask the ports of the later trees for hold delay that
# the functional mode's setup budget can't give.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# rst_n changes no earlier than 60 ps after the mean, for the reason that the functional mode gives: the top's own
# registers on this tree are the reset chain, whose mean lies before the tile-wide mean at which the chip's
# releasing register is clocked, and the pin register's path is left to the hand-placed chain.
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 60 [get_ports rst_n]
set_output_delay {*}$outside -max 4000 [get_ports {dac*_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac*_word[*]}]
set outside [at_mean_arrival scan_seq]
set_input_delay {*}$outside -max 4000 [get_ports {fb_state[*] fb_valid start_strobe}]
set_input_delay {*}$outside -min 0 [get_ports {fb_state[*] fb_valid start_strobe}]
set_output_delay {*}$outside -max 4000 [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]
set outside [at_mean_arrival scan_hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 4000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 4000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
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
set_case_analysis 0 [get_ports {clk_smp clk_seq_i clk_dac_i}]

# divider outputs
# The dividers run from scan_clk in this mode, and the top returns their outputs only to root muxes that pass
# scan_clk, so the _o ports are forwarded clocks here as in the functional mode.
create_generated_clock -name scan_clk_seq_o -source [get_ports scan_clk] -master_clock scan_clk -edges {1 3 5} [get_ports clk_seq_o]
create_generated_clock -name scan_clk_dac_o -source [get_ports scan_clk] -master_clock scan_clk -edges {1 5 9} [get_ports clk_dac_o]
set_clock_uncertainty -setup 150 [get_clocks {scan_clk_seq_o scan_clk_dac_o}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk_seq_o scan_clk_dac_o}]

# root trees
# In this mode the sequencer and DAC trees take scan_clk behind delays at their root muxes' test inputs, which keep
# them at their functional offset after the sample tree. Their ports are timed against the registers of their own
# tree, as in the functional mode, so each of the two roots carries a copy of scan_clk: the same edges, with the
# latency traced from the scan_clk port.
create_generated_clock -name scan_seq -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocks.u_seq_mux.u_mux/Y}]
create_generated_clock -name scan_dac -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins {u_clocks.u_dac_mux.u_mux/Y}]
set_clock_uncertainty -setup 150 [get_clocks {scan_seq scan_dac}]
set_clock_uncertainty -hold 8 [get_clocks {scan_seq scan_dac}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Chains and the functional ports get half the shift period outside, each against the mean of the tree whose
# registers it meets, as in the functional mode: the chains and rst_sync against scan_clk, the sequencer's ports
# against scan_seq, dac_word against scan_dac. The trees lie apart in this mode (the divided trees after the sample
# tree), and a budget against the mean of all of them would ask the ports of the later trees for hold delay that
# the functional mode's setup budget can't give.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*] scan_en rst_sync}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en rst_sync}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set outside [at_mean_arrival scan_seq]
set seq_inputs [get_ports {ld_req ld_write ld_addr[*] ld_wdata[*] fb_state[*] fb_valid fpt_valid fpt_data[*] start}]
set seq_outputs [get_ports {ld_done ld_error ld_rdata[*] fpt_req fpt_index[*] sts_running sts_busy}]
set_input_delay {*}$outside -max 5000 $seq_inputs
set_input_delay {*}$outside -min 0 $seq_inputs
set_output_delay {*}$outside -max 5000 $seq_outputs
set_output_delay {*}$outside -min 0 $seq_outputs
set outside [at_mean_arrival scan_dac]
set_output_delay {*}$outside -max 5000 [get_ports {dac_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_word[*]}]

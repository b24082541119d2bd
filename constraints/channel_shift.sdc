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
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {clk_smp clk_seq_i clk_dac_i}]

# divider outputs
# The dividers run from scan_clk in this mode, and the top returns their outputs only to root muxes that pass
# scan_clk, so the _o ports are forwarded clocks here as in the functional mode.
create_generated_clock -name scan_clk_seq_o -source [get_ports scan_clk] -master_clock scan_clk -edges {1 3 5} [get_ports clk_seq_o]
create_generated_clock -name scan_clk_dac_o -source [get_ports scan_clk] -master_clock scan_clk -edges {1 5 9} [get_ports clk_dac_o]
set_clock_uncertainty -setup 150 [get_clocks {scan_clk_seq_o scan_clk_dac_o}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk_seq_o scan_clk_dac_o}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Chains and the functional ports they pass through get half the shift period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] rst_sync ld_req ld_write ld_addr[*] ld_wdata[*] fb_state[*] fb_valid fpt_valid fpt_data[*] start}]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set shift_outputs [get_ports {scan_out[*] dac_word[*] ld_done ld_error ld_rdata[*] fpt_req fpt_index[*] sts_running sts_busy}]
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

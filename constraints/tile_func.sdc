# sample clock
create_clock -name clk_smp -period 666.666 [get_ports clk_smp]
set_clock_uncertainty -setup 20 [get_clocks clk_smp]

# top divider
# The clock starts on the root mux behind the divide-by-2 register, since the tree builder fails on a clock that
# starts on a register output.
set seq_source [get_pins {u_clocks.u_seq_mux.u_mux/Y}]
create_generated_clock -name clk_seq -source [get_ports clk_smp] -master_clock clk_smp -edges {1 3 5} $seq_source

# channel dividers, on each partition's _o pins
foreach channel {0 1 2 3} {
  create_generated_clock -name clk_seq_ch$channel -source [get_ports clk_smp] -master_clock clk_smp -edges {1 3 5} [get_pins u_channel_$channel/clk_seq_o]
  create_generated_clock -name clk_dac_ch$channel -source [get_ports clk_smp] -master_clock clk_smp -edges {1 5 9} [get_pins u_channel_$channel/clk_dac_o]
}

# forwarded clocks
foreach channel {0 1 2 3} {
  create_generated_clock -name clk_dac_fwd$channel -source [get_pins u_channel_$channel/clk_dac_o] -master_clock clk_dac_ch$channel -divide_by 1 [get_ports dac${channel}_clk]
}
create_generated_clock -name clk_seq_fwd -source $seq_source -master_clock clk_seq -divide_by 1 [get_ports fb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_seq clk_seq_ch* clk_seq_fwd}]
set_clock_uncertainty -setup 60 [get_clocks {clk_dac_ch* clk_dac_fwd*}]

# AHB clock, asynchronous to the sample clocks
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table banks have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# functional mode: every clock mux passes its functional clock, no chain shifts
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# scan_clk is stopped outside shift
set_case_analysis 0 [get_ports scan_clk]

# Chain inputs are parked low by the tester outside shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# DAC words, each against its own channel's clk_dac
foreach channel {0 1 2 3} {
  set outside [at_mean_arrival clk_dac_ch$channel]
  set_output_delay {*}$outside -max 930 [get_ports "dac${channel}_word\[*\]"]
  set_output_delay {*}$outside -min 0 [get_ports "dac${channel}_word\[*\]"]
}

# feedback and start from the readout tile
set outside [at_mean_arrival clk_seq]
set_input_delay {*}$outside -max 667 [get_ports {fb_state[*] fb_valid}]
set_input_delay {*}$outside -min 0 [get_ports {fb_state[*] fb_valid}]
set_input_delay {*}$outside -max 600 [get_ports start_strobe]
set_input_delay {*}$outside -min 0 [get_ports start_strobe]

# tile_ready goes back to the readout tile, which gets the same half clk_seq period as the feedback here
set_output_delay {*}$outside -max 667 [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# The chip's reset controller releases rst_n on one clk_smp edge at every tile. It gets half the clk_smp period
# outside, the split that the feedback ports have on clk_seq. The top's own clk_smp registers are the reset chain
# alone, so their mean lies 85 ps (FF) to 115 ps (SS) before the tile-wide mean at which the chip's releasing
# register is clocked. rst_n therefore changes no earlier than 60 ps after the mean counted here, which spares
# the pin register the hold buffers that would cost its setup against the tile-wide mean.
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 333 [get_ports rst_n]
set_input_delay {*}$outside -min 60 [get_ports rst_n]

# AHB-Lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 2250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# load bridge crossings
# The request and its held fields cross from hclk to clk_seq, the acknowledge, response and tile_ready back, all
# through two-register synchronizers. Each path is bounded to one clk_seq period of its own delay, which the held
# fields meet before the synchronized request or acknowledge is seen. Hold is not timed across the crossing.
set_max_delay 1333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_seq]
set_max_delay 1333 -ignore_clock_latency -from [get_clocks clk_seq] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_seq]
set_false_path -hold -from [get_clocks clk_seq] -to [get_clocks hclk]

# chain outputs
# Every chain ends on a functional register, in the partitions on clk_smp, clk_seq or clk_dac, and each partition's
# scan_out pins drive their ports directly. The ports belong to scan_clk, which the tester runs only while the chains
# shift, so in this mode no clock samples them. They are timed against the tester's strobe instead, a virtual clock
# of the shift period, with half of it outside as in shift.
create_clock -name scan_strobe -period 10000
set_clock_uncertainty -setup 150 [get_clocks scan_strobe]
set_clock_uncertainty -hold 8 [get_clocks scan_strobe]
set_output_delay -clock scan_strobe -max 5000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_strobe -min 0 [get_ports {scan_out[*]}]

# The strobe has no phase relation to the tile's clocks, so each path into it is bounded by one shift period and
# has no hold check.
set_max_delay 10000 -ignore_clock_latency -to [get_clocks scan_strobe]
set_false_path -hold -to [get_clocks scan_strobe]

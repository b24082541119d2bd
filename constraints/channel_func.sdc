# sample clock
create_clock -name clk_smp -period 666.666 [get_ports clk_smp]
set_clock_uncertainty -setup 20 [get_clocks clk_smp]

# divider outputs, forwarded to the top; every rising edge falls on a clk_smp rising edge
create_generated_clock -name clk_seq_o -source [get_ports clk_smp] -master_clock clk_smp -edges {1 3 5} [get_ports clk_seq_o]
create_generated_clock -name clk_dac_o -source [get_ports clk_smp] -master_clock clk_smp -edges {1 5 9} [get_ports clk_dac_o]

# divided trees, rooted at the loop-back inputs
# A timing view cannot carry a clock generated inside the block, so clk_seq and clk_dac start on the _i ports
# as generated clocks of clk_smp. Paths among the three clocks are timed at their ratio.
create_generated_clock -name clk_seq -source [get_ports clk_smp] -master_clock clk_smp -edges {1 3 5} [get_ports clk_seq_i]
create_generated_clock -name clk_dac -source [get_ports clk_smp] -master_clock clk_smp -edges {1 5 9} [get_ports clk_dac_i]
set_clock_uncertainty -setup 30 [get_clocks {clk_seq clk_seq_o}]
set_clock_uncertainty -setup 60 [get_clocks {clk_dac clk_dac_o}]
set_clock_uncertainty -hold 8 [all_clocks]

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

# functional mode: every clock mux passes its functional clock, no chain shifts
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# scan_clk is stopped outside shift
set_case_analysis 0 [get_ports scan_clk]

# Chain inputs are parked low by the tester outside shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# divided-clock source latency
# The divided clocks arrive at the _i ports after the divider tap, the divider, the _o port and the top's stub.
# Once the tree is built, each gets the clock arrival at its _o port plus the stub as one source latency, early and
# late alike, so that the crossings among the three clocks keep their real offset and port paths are charged no
# window. The arrival is taken midway between early and late, as port budgets take the mean. Sign-off loads one
# corner a session, and so does every session of the flow that repairs hold, so that each corner's divided clocks
# get that corner's arrival and hold into them is repaired to what they need. The hold margins of the flow's
# repairs (12 ps before and after routing) cover the difference to sign-off's own extraction. The
# flow's sessions with both corners repair setup alone and take the slow corner's arrival, where setup is judged.
proc port_clock_arrival { port } {
  foreach options {{-scene slow} {}} {
    set arrival {}
    catch {with_output_to_variable arrival [list report_arrival {*}$options [get_ports $port]]}
    if {[regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return {}
}

set loop_stub 1.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  # A session that times no clock network, such as a structural check on the netlist, finds no arrival and
  # leaves the divided clocks at their ports.
  foreach {clock port} {clk_seq clk_seq_o clk_dac clk_dac_o} {
    set arrival [port_clock_arrival $port]
    if {$arrival ne {}} {
      set_clock_latency -source [expr {$arrival + $loop_stub}] [get_clocks $clock]
    } else {
      puts "no clock arrival at $port, so $clock has no source latency"
    }
  }
}

# Partition pin budgets: the top's longest register-to-pin path runs from its west column to channel 3, about 420 um
# or 330 ps at SS, 450 ps with the tile's 120 ps of skew, so each clk_seq pin leaves the top 600 ps, rst_sync 400 ps
# of the 667 ps period, and dac_word 70 ps of south-strip wiring on top of the tile's 930 ps.
source /opt/signoff/sdc.tcl

# sample reset from the top's pipeline
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 400 [get_ports rst_sync]
set_input_delay {*}$outside -min 0 [get_ports rst_sync]

# load, feedback, table, start and status ports
set outside [at_mean_arrival clk_seq]
set seq_inputs [get_ports {ld_req ld_write ld_addr[*] ld_wdata[*] fb_state[*] fb_valid fpt_valid fpt_data[*] start}]
set seq_outputs [get_ports {ld_done ld_error ld_rdata[*] fpt_req fpt_index[*] sts_running sts_busy}]
set_input_delay {*}$outside -max 600 $seq_inputs
set_input_delay {*}$outside -min 0 $seq_inputs
set_output_delay {*}$outside -max 600 $seq_outputs
set_output_delay {*}$outside -min 0 $seq_outputs

# DAC word
set outside [at_mean_arrival clk_dac]
set_output_delay {*}$outside -max 1000 [get_ports {dac_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_word[*]}]

# chain outputs
# Every chain ends on a functional register on clk_smp, clk_seq or clk_dac. The ports belong to scan_clk, which runs
# only while the chains shift, so in this mode no clock samples them. They are timed against the tester's strobe
# instead, a virtual clock of the shift period, with half of it outside as in shift.
create_clock -name scan_strobe -period 10000
set_clock_uncertainty -setup 150 [get_clocks scan_strobe]
set_clock_uncertainty -hold 8 [get_clocks scan_strobe]
set_output_delay -clock scan_strobe -max 5000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_strobe -min 0 [get_ports {scan_out[*]}]

# The strobe has no phase relation to the partition's clocks, so each path into it is bounded by one shift period
# and has no hold check.
set_max_delay 10000 -ignore_clock_latency -to [get_clocks scan_strobe]
set_false_path -hold -to [get_clocks scan_strobe]

name,figure,value
channel,bench_channel_samples_per_smp_cycle,2
channel,bench_feedback_latency_cycles,16
channel,cell_area_um2,7329.61
channel,core_area_um2,22977.1
channel,die_area_um2,22977.1
channel,excepted_endpoints,16
channel,exceptions,7
channel,hold_slack_ns,-0.189076
channel,max_delays_ns,10
channel,period_ns,0.666666
channel,power_mw,32.9271
channel,setup_slack_ns,0.017758
channel,synth_cells,43003
channel,timed_endpoints,32766
channel,wire_length_um,345333

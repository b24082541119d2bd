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
tile,bench_channel_samples_per_smp_cycle,2
tile,bench_feedback_latency_cycles,16
tile,cell_area_um2,1350.47
tile,core_area_um2,118514
tile,die_area_um2,118514
tile,excepted_endpoints,1568
tile,exceptions,12
tile,hold_slack_ns,-0.204646
tile,max_delays_ns,11.333
tile,period_ns,0.666666
tile,setup_slack_ns,-0.362445
tile,synth_cells,2851
tile,timed_endpoints,7089
tile,wire_length_um,184234

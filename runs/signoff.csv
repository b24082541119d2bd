name,figure,value
channel,bench_channel_samples_per_smp_cycle,2
channel,bench_feedback_latency_cycles,16
channel,cell_area_um2,7220.07
channel,core_area_um2,22106.5
channel,die_area_um2,22156
channel,excepted_endpoints,16
channel,exceptions,8
channel,hold_slack_ns,0.005562
channel,max_delays_ns,10
channel,period_ns,0.666666
channel,power_mw,33.1483
channel,setup_slack_ns,0.018719
channel,synth_cells,42957
channel,timed_endpoints,32512
channel,wire_length_um,348168
tile,bench_channel_samples_per_smp_cycle,2
tile,bench_feedback_latency_cycles,16
tile,cell_area_um2,949.654
tile,core_area_um2,113626
tile,die_area_um2,113856
tile,excepted_endpoints,1572
tile,exceptions,13
tile,hold_slack_ns,0.009213
tile,max_delays_ns,11.333
tile,period_ns,0.666666
tile,power_mw,143.084
tile,setup_slack_ns,0.045582
tile,synth_cells,3249
tile,timed_endpoints,6908
tile,wire_length_um,169790

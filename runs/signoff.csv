name,figure,value
channel,bench_channel_samples_per_smp_cycle,2
channel,bench_feedback_latency_cycles,16
channel,cell_area_um2,7241.11
channel,core_area_um2,22106.5
channel,die_area_um2,22156
channel,excepted_endpoints,16
channel,exceptions,7
channel,hold_slack_ns,0.008695
channel,max_delays_ns,10
channel,period_ns,0.666666
channel,power_mw,33.1894
channel,setup_slack_ns,0.027291
channel,synth_cells,42867
channel,timed_endpoints,32400
channel,wire_length_um,345972
tile,bench_channel_samples_per_smp_cycle,2
tile,bench_feedback_latency_cycles,16
tile,cell_area_um2,935.424
tile,core_area_um2,113626
tile,die_area_um2,113856
tile,excepted_endpoints,1568
tile,exceptions,12
tile,hold_slack_ns,0.007758
tile,max_delays_ns,11.333
tile,period_ns,0.666666
tile,power_mw,143.257
tile,setup_slack_ns,0.096131
tile,synth_cells,3255
tile,timed_endpoints,6904
tile,wire_length_um,173962
tile_eco,bench_channel_samples_per_smp_cycle,2
tile_eco,bench_feedback_latency_cycles,16
tile_eco,cell_area_um2,939.987
tile_eco,core_area_um2,113626
tile_eco,die_area_um2,113856
tile_eco,excepted_endpoints,1568
tile_eco,exceptions,12
tile_eco,hold_slack_ns,0.007758
tile_eco,max_delays_ns,11.333
tile_eco,period_ns,0.666666
tile_eco,power_mw,143.267
tile_eco,setup_slack_ns,0.04474
tile_eco,synth_cells,3260
tile_eco,timed_endpoints,6904
tile_eco,wire_length_um,187572
tile_cutoff,bench_channel_samples_per_smp_cycle,2
tile_cutoff,bench_feedback_latency_cycles,16
tile_cutoff,cell_area_um2,940.6
tile_cutoff,core_area_um2,113626
tile_cutoff,die_area_um2,113856
tile_cutoff,excepted_endpoints,1568
tile_cutoff,exceptions,12
tile_cutoff,hold_slack_ns,0.007745
tile_cutoff,max_delays_ns,11.333
tile_cutoff,period_ns,0.666666
tile_cutoff,power_mw,143.267
tile_cutoff,setup_slack_ns,0.051829
tile_cutoff,synth_cells,3249
tile_cutoff,timed_endpoints,6904
tile_cutoff,wire_length_um,187807

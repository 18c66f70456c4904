name,figure,value
lanecodec,bench_bursts_per_kcycle,1000
lanecodec,bench_rd_latency_cycles,11
lanecodec,bench_sustained_end_ns,2446
lanecodec,bench_sustained_start_ns,1446
lanecodec,bench_wr_latency_cycles,5
lanecodec,cell_area_um2,6710.18
lanecodec,core_area_um2,44319.1
lanecodec,die_area_um2,44911.9
lanecodec,excepted_endpoints,456
lanecodec,exceptions,14
lanecodec,hold_slack_ns,0.005776
lanecodec,max_delays_ns,1
lanecodec,period_ns,1
lanecodec,power_mw,119.442
lanecodec,setup_slack_ns,0.021155
lanecodec,synth_cells,24028
lanecodec,timed_endpoints,54172
lanecodec,wire_length_um,512196
lanecodec_chan,bench_bursts_per_kcycle,1000
lanecodec_chan,bench_rd_latency_cycles,11
lanecodec_chan,bench_sustained_end_ns,2446
lanecodec_chan,bench_sustained_start_ns,1446
lanecodec_chan,bench_wr_latency_cycles,5
lanecodec_chan,cell_area_um2,3147.25
lanecodec_chan,core_area_um2,5269.8
lanecodec_chan,die_area_um2,5413.26
lanecodec_chan,excepted_endpoints,634
lanecodec_chan,exceptions,18
lanecodec_chan,hold_slack_ns,0.00966
lanecodec_chan,max_delays_ns,1
lanecodec_chan,period_ns,1
lanecodec_chan,power_mw,12.4479
lanecodec_chan,setup_slack_ns,0.036812
lanecodec_chan,synth_cells,16369
lanecodec_chan,timed_endpoints,17346
lanecodec_chan,wire_length_um,109399
lanecodec_chan_eco3,bench_bursts_per_kcycle,1000
lanecodec_chan_eco3,bench_rd_latency_cycles,11
lanecodec_chan_eco3,bench_sustained_end_ns,2446
lanecodec_chan_eco3,bench_sustained_start_ns,1446
lanecodec_chan_eco3,bench_wr_latency_cycles,5
lanecodec_chan_eco3,cell_area_um2,3097.17
lanecodec_chan_eco3,core_area_um2,5269.8
lanecodec_chan_eco3,die_area_um2,5413.26
lanecodec_chan_eco3,excepted_endpoints,634
lanecodec_chan_eco3,exceptions,18
lanecodec_chan_eco3,hold_slack_ns,0.008405
lanecodec_chan_eco3,max_delays_ns,1
lanecodec_chan_eco3,period_ns,1
lanecodec_chan_eco3,power_mw,12.4682
lanecodec_chan_eco3,setup_slack_ns,0.039847
lanecodec_chan_eco3,synth_cells,16352
lanecodec_chan_eco3,timed_endpoints,17346
lanecodec_chan_eco3,wire_length_um,110102
lanecodec_eco3,bench_bursts_per_kcycle,1000
lanecodec_eco3,bench_rd_latency_cycles,11
lanecodec_eco3,bench_sustained_end_ns,2446
lanecodec_eco3,bench_sustained_start_ns,1446
lanecodec_eco3,bench_wr_latency_cycles,5
lanecodec_eco3,cell_area_um2,6672.45
lanecodec_eco3,core_area_um2,44319.1
lanecodec_eco3,die_area_um2,44911.9
lanecodec_eco3,excepted_endpoints,454
lanecodec_eco3,exceptions,14
lanecodec_eco3,hold_slack_ns,0.006374
lanecodec_eco3,max_delays_ns,1
lanecodec_eco3,period_ns,1
lanecodec_eco3,power_mw,119.299
lanecodec_eco3,setup_slack_ns,0.015613
lanecodec_eco3,synth_cells,24026
lanecodec_eco3,timed_endpoints,54170
lanecodec_eco3,wire_length_um,515184

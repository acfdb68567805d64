name,figure,value
margilan_sxe,bench_cycles,12548
margilan_sxe,bench_events_per_lane_cycle,0.9977
margilan_sxe,bench_latency_cycles,11
margilan_sxe,bench_random_events_per_cycle,4.294
margilan_sxe,cell_area_um2,15994.9
margilan_sxe,core_area_um2,76646.5
margilan_sxe,die_area_um2,79427.2
margilan_sxe,excepted_endpoints,420
margilan_sxe,exceptions,18
margilan_sxe,hold_slack_ns,0.007429
margilan_sxe,max_delays_ns,3.214
margilan_sxe,period_ns,0.714
margilan_sxe,power_mw,195.246
margilan_sxe,setup_slack_ns,0.007657
margilan_sxe,synth_cells,69108
margilan_sxe,timed_endpoints,109238
margilan_sxe,wire_length_um,770749

name,figure,value
margilan_sxe,bench_cycles,12527
margilan_sxe,bench_events_per_lane_cycle,0.9977
margilan_sxe,bench_latency_cycles,11
margilan_sxe,bench_random_events_per_cycle,4.246
margilan_sxe,cell_area_um2,16726.9
margilan_sxe,core_area_um2,76646.5
margilan_sxe,die_area_um2,79427.2
margilan_sxe,excepted_endpoints,420
margilan_sxe,exceptions,18
margilan_sxe,hold_slack_ns,0.004383
margilan_sxe,max_delays_ns,3.214
margilan_sxe,period_ns,0.714
margilan_sxe,power_mw,129.173
margilan_sxe,setup_slack_ns,0.080351
margilan_sxe,synth_cells,71763
margilan_sxe,timed_endpoints,109442
margilan_sxe,wire_length_um,970529
margilan_sxe-eco,bench_cycles,12527
margilan_sxe-eco,bench_events_per_lane_cycle,0.9977
margilan_sxe-eco,bench_halted_events_per_lane_cycle,0.7648
margilan_sxe-eco,bench_halted_leg_share,0.2334
margilan_sxe-eco,bench_latency_cycles,11
margilan_sxe-eco,bench_legs_walked_per_lane_cycle,0.9977
margilan_sxe-eco,bench_random_events_per_cycle,4.246
margilan_sxe-eco,cell_area_um2,16726.9
margilan_sxe-eco,core_area_um2,76646.5
margilan_sxe-eco,die_area_um2,79427.2
margilan_sxe-eco,eco_cells_added_or_moved,0
margilan_sxe-eco,eco_cells_changed,0
margilan_sxe-eco,excepted_endpoints,424
margilan_sxe-eco,exceptions,18
margilan_sxe-eco,hold_slack_ns,0.004393
margilan_sxe-eco,max_delays_ns,3.214
margilan_sxe-eco,period_ns,0.714
margilan_sxe-eco,power_mw,129.179
margilan_sxe-eco,setup_slack_ns,0.079865
margilan_sxe-eco,synth_cells,71523
margilan_sxe-eco,timed_endpoints,109542
margilan_sxe-eco,wire_length_um,974875
margilan_sxe_1500,bench_cycles,12527
margilan_sxe_1500,bench_events_per_lane_cycle,0.9977
margilan_sxe_1500,bench_latency_cycles,11
margilan_sxe_1500,bench_random_events_per_cycle,4.246
margilan_sxe_1500,cell_area_um2,16726.9
margilan_sxe_1500,core_area_um2,76646.5
margilan_sxe_1500,die_area_um2,79427.2
margilan_sxe_1500,excepted_endpoints,420
margilan_sxe_1500,exceptions,18
margilan_sxe_1500,hold_slack_ns,0.004383
margilan_sxe_1500,max_delays_ns,3.88
margilan_sxe_1500,period_ns,0.666
margilan_sxe_1500,power_mw,138.618
margilan_sxe_1500,setup_slack_ns,0.032351
margilan_sxe_1500,synth_cells,71763
margilan_sxe_1500,timed_endpoints,109442
margilan_sxe_1500,wire_length_um,970529
margilan_sxe_1500-eco,bench_cycles,12527
margilan_sxe_1500-eco,bench_events_per_lane_cycle,0.9977
margilan_sxe_1500-eco,bench_halted_events_per_lane_cycle,0.7648
margilan_sxe_1500-eco,bench_halted_leg_share,0.2334
margilan_sxe_1500-eco,bench_latency_cycles,11
margilan_sxe_1500-eco,bench_legs_walked_per_lane_cycle,0.9977
margilan_sxe_1500-eco,bench_random_events_per_cycle,4.246
margilan_sxe_1500-eco,cell_area_um2,16726.9
margilan_sxe_1500-eco,core_area_um2,76646.5
margilan_sxe_1500-eco,die_area_um2,79427.2
margilan_sxe_1500-eco,eco_cells_added_or_moved,0
margilan_sxe_1500-eco,eco_cells_changed,0
margilan_sxe_1500-eco,excepted_endpoints,424
margilan_sxe_1500-eco,exceptions,18
margilan_sxe_1500-eco,hold_slack_ns,0.004393
margilan_sxe_1500-eco,max_delays_ns,3.88
margilan_sxe_1500-eco,period_ns,0.666
margilan_sxe_1500-eco,power_mw,138.624
margilan_sxe_1500-eco,setup_slack_ns,0.031865
margilan_sxe_1500-eco,synth_cells,71523
margilan_sxe_1500-eco,timed_endpoints,109542
margilan_sxe_1500-eco,wire_length_um,974875

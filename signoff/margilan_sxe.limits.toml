# margilan_sxe limits

kind = "block"
kit = "asap7"

# planned size ceiling
cells = 164000

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# ingress link
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]

# credit returns
[[timing.port]]
name = "dst_credit*"
modes = ["func"]
input_ns = [0.0, 0.355]

# destination ports
[[timing.port]]
name = "dst_*"
modes = ["func"]
output_ns = [0.0, 0.285]

# AHB-Lite slave
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# static drop per rail
[limits]
ir_drop_pct = 3

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and static drop at the slow corner of the targets (SS, 0.63 V, 100 C), with this macro power
[power]
corner = "SS"
macro_mw = { fakeram7_2048x39 = 3.0, fakeram7_256x32 = 1.0, fakeregfile_64x64 = 1.5 }

# sustained workload
[[goal]]
figure = "bench_events_per_lane_cycle"
min = 0.99

[[goal]]
figure = "bench_latency_cycles"
max = 14

# outline at RTL freeze, 60% utilization
[[goal]]
figure = "die_area_um2"
max = 79430

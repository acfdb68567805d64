# The file's stem names the locked limits that the lock check binds to this configuration.
include = ["signoff/margilan_sxe_1500.limits.toml", "signoff/eco/revision.toml", "signoff/margilan_sxe_block.toml"]
name = "margilan_sxe_1500-eco"

# modes
[[mode]]
name = "func"
sdc = ["constraints/margilan_sxe_func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margilan_sxe_shift.sdc"]

# The workload gives the activity for power at the grade's core period.
# Power is taken over the workload's traffic window at 0.666 ns, from the edge that accepts the first
# message (5991.669 ns) to one period past the last edge with a destination event (7957.701 ns),
# rounded outward to whole ns. The times come from the locked bench's workload run with
# scripts/power_window_monitor.sv beside it, and make power-window checks them against a new run.
# The whole run is the light-load figure, which the run without a window gives.
[power]
workload = "test=workload,halted_series +period_ns=0.666"
from_ns = 5991
to_ns = 7959

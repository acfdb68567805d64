# The file's stem names the locked limits that the lock check binds to this configuration.
include = ["signoff/margilan_sxe.limits.toml", "signoff/eco/revision.toml", "signoff/margilan_sxe_block.toml"]
name = "margilan_sxe-eco"

# modes
[[mode]]
name = "func"
sdc = ["constraints/margilan_sxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margilan_sxe_shift.sdc"]

# Power is taken over the workload's traffic window at 0.714 ns, from the edge that accepts the first
# message (6001.527 ns) to one period past the last edge with a destination event (8153.523 ns),
# rounded outward to whole ns. The times come from the locked bench's workload run with
# scripts/power_window_monitor.sv beside it, and make power-window checks them against a new run.
# The whole run is the light-load figure, which the run without a window gives.
[power]
from_ns = 6001
to_ns = 8155

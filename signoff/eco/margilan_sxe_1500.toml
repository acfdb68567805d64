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
[power]
workload = "test=workload,halted_series +period_ns=0.666"

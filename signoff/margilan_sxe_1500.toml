include = ["signoff/margilan_sxe_1500.limits.toml", "signoff/margilan_sxe_base.toml", "signoff/margilan_sxe_block.toml"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/margilan_sxe_func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margilan_sxe_shift.sdc"]

# The workload gives the activity for power at the grade's core period.
[power]
workload = "test=workload +period_ns=0.666"

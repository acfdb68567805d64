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

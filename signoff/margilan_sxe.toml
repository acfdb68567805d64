include = ["signoff/margilan_sxe.limits.toml", "signoff/margilan_sxe_base.toml", "signoff/margilan_sxe_block.toml"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/margilan_sxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margilan_sxe_shift.sdc"]

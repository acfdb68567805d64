include = "signoff/margilan_sxe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/margilan_sxe.synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/margilan_sxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margilan_sxe_shift.sdc"]

# memories
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ready leaves a register and takes the destination ports' budget
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.285]

# scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

# functional ports in the shift mode keep their budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "dst_credit*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "dst_*"
modes = ["shift"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan chains shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

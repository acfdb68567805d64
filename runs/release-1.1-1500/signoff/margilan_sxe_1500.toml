include = "signoff/margilan_sxe_1500.limits.toml"
design = "design.json"

# the layout under judgement; -D layout=FOLDER judges another run
[vars]
layout = "build/flow/results"

[files]
synth = "build/synth/margilan_sxe.synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/r11_func_1500.sdc"]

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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset port is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "the fabric reset port is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.req"]
reason = "the bridge's four-phase request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.ack"]
reason = "the bridge's four-phase acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["dst_link_up"]
reason = "the core domain's out-of-reset state, a level that the fabric side reads before it starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.core_addr", "u_host_bridge.core_write", "u_host_bridge.core_wdata"]
reason = "the access is held from before the request rises until the acknowledge is seen, and the core side samples it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.core_rdata_held"]
reason = "read data is held from before the acknowledge rises until the request falls, and the fabric side samples it only on the synchronized acknowledge"

# bump feed points, as written by flow/bumps.tcl from the routed layout:
# a 30 um VDD and VSS checkerboard centred on the core, with 20 um rows
# over the central band and 16 um pads, each pad fed at the M9 straps
# under it
[power]
workload = "test=workload +period_ns=0.666"
sources.VDD = [["M9", 7.480, 17.160], ["M9", 67.960, 17.160], ["M9", 59.320, 17.160], ["M9", 128.440, 17.160], ["M9", 119.800, 17.160], ["M9", 42.040, 47.160], ["M9", 33.400, 47.160], ["M9", 102.520, 47.160], ["M9", 93.880, 47.160], ["M9", 154.360, 47.160], ["M9", 7.480, 77.160], ["M9", 67.960, 77.160], ["M9", 59.320, 77.160], ["M9", 128.440, 77.160], ["M9", 119.800, 77.160], ["M9", 42.040, 107.160], ["M9", 33.400, 107.160], ["M9", 102.520, 107.160], ["M9", 93.880, 107.160], ["M9", 154.360, 107.160], ["M9", 7.480, 137.160], ["M9", 67.960, 137.160], ["M9", 59.320, 137.160], ["M9", 128.440, 137.160], ["M9", 119.800, 137.160], ["M9", 42.040, 167.160], ["M9", 33.400, 167.160], ["M9", 102.520, 167.160], ["M9", 93.880, 167.160], ["M9", 154.360, 167.160], ["M9", 7.480, 178.760], ["M9", 67.960, 178.760], ["M9", 59.320, 178.760], ["M9", 128.440, 178.760], ["M9", 119.800, 178.760], ["M9", 42.040, 198.760], ["M9", 33.400, 198.760], ["M9", 102.520, 198.760], ["M9", 93.880, 198.760], ["M9", 154.360, 198.760], ["M9", 7.480, 218.760], ["M9", 67.960, 218.760], ["M9", 59.320, 218.760], ["M9", 128.440, 218.760], ["M9", 119.800, 218.760], ["M9", 42.040, 238.760], ["M9", 33.400, 238.760], ["M9", 102.520, 238.760], ["M9", 93.880, 238.760], ["M9", 154.360, 238.760], ["M9", 7.480, 258.760], ["M9", 67.960, 258.760], ["M9", 59.320, 258.760], ["M9", 128.440, 258.760], ["M9", 119.800, 258.760], ["M9", 42.040, 278.760], ["M9", 33.400, 278.760], ["M9", 102.520, 278.760], ["M9", 93.880, 278.760], ["M9", 154.360, 278.760], ["M9", 7.480, 298.760], ["M9", 67.960, 298.760], ["M9", 59.320, 298.760], ["M9", 128.440, 298.760], ["M9", 119.800, 298.760], ["M9", 42.040, 316.680], ["M9", 33.400, 316.680], ["M9", 102.520, 316.680], ["M9", 93.880, 316.680], ["M9", 154.360, 316.680], ["M9", 7.480, 346.680], ["M9", 67.960, 346.680], ["M9", 59.320, 346.680], ["M9", 128.440, 346.680], ["M9", 119.800, 346.680], ["M9", 42.040, 376.680], ["M9", 33.400, 376.680], ["M9", 102.520, 376.680], ["M9", 93.880, 376.680], ["M9", 154.360, 376.680], ["M9", 7.480, 406.680], ["M9", 67.960, 406.680], ["M9", 59.320, 406.680], ["M9", 128.440, 406.680], ["M9", 119.800, 406.680], ["M9", 42.040, 436.680], ["M9", 33.400, 436.680], ["M9", 102.520, 436.680], ["M9", 93.880, 436.680], ["M9", 154.360, 436.680], ["M9", 7.480, 466.680], ["M9", 67.960, 466.680], ["M9", 59.320, 466.680], ["M9", 128.440, 466.680], ["M9", 119.800, 466.680]]
sources.VSS = [["M9", 37.720, 17.160], ["M9", 29.080, 17.160], ["M9", 98.200, 17.160], ["M9", 89.560, 17.160], ["M9", 158.680, 17.160], ["M9", 150.040, 17.160], ["M9", 11.800, 47.160], ["M9", 3.160, 47.160], ["M9", 72.280, 47.160], ["M9", 63.640, 47.160], ["M9", 132.760, 47.160], ["M9", 124.120, 47.160], ["M9", 37.720, 77.160], ["M9", 29.080, 77.160], ["M9", 98.200, 77.160], ["M9", 89.560, 77.160], ["M9", 158.680, 77.160], ["M9", 150.040, 77.160], ["M9", 11.800, 107.160], ["M9", 3.160, 107.160], ["M9", 72.280, 107.160], ["M9", 63.640, 107.160], ["M9", 132.760, 107.160], ["M9", 124.120, 107.160], ["M9", 37.720, 137.160], ["M9", 29.080, 137.160], ["M9", 98.200, 137.160], ["M9", 89.560, 137.160], ["M9", 158.680, 137.160], ["M9", 150.040, 137.160], ["M9", 11.800, 167.160], ["M9", 3.160, 167.160], ["M9", 72.280, 167.160], ["M9", 63.640, 167.160], ["M9", 132.760, 167.160], ["M9", 124.120, 167.160], ["M9", 37.720, 178.760], ["M9", 29.080, 178.760], ["M9", 98.200, 178.760], ["M9", 89.560, 178.760], ["M9", 158.680, 178.760], ["M9", 150.040, 178.760], ["M9", 11.800, 198.760], ["M9", 3.160, 198.760], ["M9", 72.280, 198.760], ["M9", 63.640, 198.760], ["M9", 132.760, 198.760], ["M9", 124.120, 198.760], ["M9", 37.720, 218.760], ["M9", 29.080, 218.760], ["M9", 98.200, 218.760], ["M9", 89.560, 218.760], ["M9", 158.680, 218.760], ["M9", 150.040, 218.760], ["M9", 11.800, 238.760], ["M9", 3.160, 238.760], ["M9", 72.280, 238.760], ["M9", 63.640, 238.760], ["M9", 132.760, 238.760], ["M9", 124.120, 238.760], ["M9", 37.720, 258.760], ["M9", 29.080, 258.760], ["M9", 98.200, 258.760], ["M9", 89.560, 258.760], ["M9", 158.680, 258.760], ["M9", 150.040, 258.760], ["M9", 11.800, 278.760], ["M9", 3.160, 278.760], ["M9", 72.280, 278.760], ["M9", 63.640, 278.760], ["M9", 132.760, 278.760], ["M9", 124.120, 278.760], ["M9", 37.720, 298.760], ["M9", 29.080, 298.760], ["M9", 98.200, 298.760], ["M9", 89.560, 298.760], ["M9", 158.680, 298.760], ["M9", 150.040, 298.760], ["M9", 11.800, 316.680], ["M9", 3.160, 316.680], ["M9", 72.280, 316.680], ["M9", 63.640, 316.680], ["M9", 132.760, 316.680], ["M9", 124.120, 316.680], ["M9", 37.720, 346.680], ["M9", 29.080, 346.680], ["M9", 98.200, 346.680], ["M9", 89.560, 346.680], ["M9", 158.680, 346.680], ["M9", 150.040, 346.680], ["M9", 11.800, 376.680], ["M9", 3.160, 376.680], ["M9", 72.280, 376.680], ["M9", 63.640, 376.680], ["M9", 132.760, 376.680], ["M9", 124.120, 376.680], ["M9", 37.720, 406.680], ["M9", 29.080, 406.680], ["M9", 98.200, 406.680], ["M9", 89.560, 406.680], ["M9", 158.680, 406.680], ["M9", 150.040, 406.680], ["M9", 11.800, 436.680], ["M9", 3.160, 436.680], ["M9", 72.280, 436.680], ["M9", 63.640, 436.680], ["M9", 132.760, 436.680], ["M9", 124.120, 436.680], ["M9", 37.720, 466.680], ["M9", 29.080, 466.680], ["M9", 98.200, 466.680], ["M9", 89.560, 466.680], ["M9", 158.680, 466.680], ["M9", 150.040, 466.680]]

include = "signoff/margilan_sxe.limits.toml"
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
# a 30 um VDD and VSS checkerboard with 20 um rows over the central band
# and 16 um pads, each pad fed at the M9 straps under it
[power]
sources.VDD = [["M9", 24.760, 17.160], ["M9", 16.120, 17.160], ["M9", 76.600, 17.160], ["M9", 137.080, 17.160], ["M9", 50.680, 47.160], ["M9", 42.040, 47.160], ["M9", 111.160, 47.160], ["M9", 102.520, 47.160], ["M9", 24.760, 77.160], ["M9", 16.120, 77.160], ["M9", 76.600, 77.160], ["M9", 137.080, 77.160], ["M9", 50.680, 107.160], ["M9", 42.040, 107.160], ["M9", 111.160, 107.160], ["M9", 102.520, 107.160], ["M9", 24.760, 137.160], ["M9", 16.120, 137.160], ["M9", 76.600, 137.160], ["M9", 137.080, 137.160], ["M9", 50.680, 167.160], ["M9", 42.040, 167.160], ["M9", 111.160, 167.160], ["M9", 102.520, 167.160], ["M9", 24.760, 178.760], ["M9", 16.120, 178.760], ["M9", 76.600, 178.760], ["M9", 137.080, 178.760], ["M9", 50.680, 198.760], ["M9", 42.040, 198.760], ["M9", 111.160, 198.760], ["M9", 102.520, 198.760], ["M9", 24.760, 218.760], ["M9", 16.120, 218.760], ["M9", 76.600, 218.760], ["M9", 137.080, 218.760], ["M9", 50.680, 238.760], ["M9", 42.040, 238.760], ["M9", 111.160, 238.760], ["M9", 102.520, 238.760], ["M9", 24.760, 258.760], ["M9", 16.120, 258.760], ["M9", 76.600, 258.760], ["M9", 137.080, 258.760], ["M9", 50.680, 278.760], ["M9", 42.040, 278.760], ["M9", 111.160, 278.760], ["M9", 102.520, 278.760], ["M9", 24.760, 298.760], ["M9", 16.120, 298.760], ["M9", 76.600, 298.760], ["M9", 137.080, 298.760], ["M9", 50.680, 316.680], ["M9", 42.040, 316.680], ["M9", 111.160, 316.680], ["M9", 102.520, 316.680], ["M9", 24.760, 346.680], ["M9", 16.120, 346.680], ["M9", 76.600, 346.680], ["M9", 137.080, 346.680], ["M9", 50.680, 376.680], ["M9", 42.040, 376.680], ["M9", 111.160, 376.680], ["M9", 102.520, 376.680], ["M9", 24.760, 406.680], ["M9", 16.120, 406.680], ["M9", 76.600, 406.680], ["M9", 137.080, 406.680], ["M9", 50.680, 436.680], ["M9", 42.040, 436.680], ["M9", 111.160, 436.680], ["M9", 102.520, 436.680], ["M9", 24.760, 466.680], ["M9", 16.120, 466.680], ["M9", 76.600, 466.680], ["M9", 137.080, 466.680]]
sources.VSS = [["M9", 55.000, 17.160], ["M9", 46.360, 17.160], ["M9", 106.840, 17.160], ["M9", 20.440, 47.160], ["M9", 11.800, 47.160], ["M9", 80.920, 47.160], ["M9", 72.280, 47.160], ["M9", 141.400, 47.160], ["M9", 132.760, 47.160], ["M9", 55.000, 77.160], ["M9", 46.360, 77.160], ["M9", 106.840, 77.160], ["M9", 20.440, 107.160], ["M9", 11.800, 107.160], ["M9", 80.920, 107.160], ["M9", 72.280, 107.160], ["M9", 141.400, 107.160], ["M9", 132.760, 107.160], ["M9", 55.000, 137.160], ["M9", 46.360, 137.160], ["M9", 106.840, 137.160], ["M9", 20.440, 167.160], ["M9", 11.800, 167.160], ["M9", 80.920, 167.160], ["M9", 72.280, 167.160], ["M9", 141.400, 167.160], ["M9", 132.760, 167.160], ["M9", 55.000, 178.760], ["M9", 46.360, 178.760], ["M9", 106.840, 178.760], ["M9", 20.440, 198.760], ["M9", 11.800, 198.760], ["M9", 80.920, 198.760], ["M9", 72.280, 198.760], ["M9", 141.400, 198.760], ["M9", 132.760, 198.760], ["M9", 55.000, 218.760], ["M9", 46.360, 218.760], ["M9", 106.840, 218.760], ["M9", 20.440, 238.760], ["M9", 11.800, 238.760], ["M9", 80.920, 238.760], ["M9", 72.280, 238.760], ["M9", 141.400, 238.760], ["M9", 132.760, 238.760], ["M9", 55.000, 258.760], ["M9", 46.360, 258.760], ["M9", 106.840, 258.760], ["M9", 20.440, 278.760], ["M9", 11.800, 278.760], ["M9", 80.920, 278.760], ["M9", 72.280, 278.760], ["M9", 141.400, 278.760], ["M9", 132.760, 278.760], ["M9", 55.000, 298.760], ["M9", 46.360, 298.760], ["M9", 106.840, 298.760], ["M9", 20.440, 316.680], ["M9", 11.800, 316.680], ["M9", 80.920, 316.680], ["M9", 72.280, 316.680], ["M9", 141.400, 316.680], ["M9", 132.760, 316.680], ["M9", 55.000, 346.680], ["M9", 46.360, 346.680], ["M9", 106.840, 346.680], ["M9", 20.440, 376.680], ["M9", 11.800, 376.680], ["M9", 80.920, 376.680], ["M9", 72.280, 376.680], ["M9", 141.400, 376.680], ["M9", 132.760, 376.680], ["M9", 55.000, 406.680], ["M9", 46.360, 406.680], ["M9", 106.840, 406.680], ["M9", 20.440, 436.680], ["M9", 11.800, 436.680], ["M9", 80.920, 436.680], ["M9", 72.280, 436.680], ["M9", 141.400, 436.680], ["M9", 132.760, 436.680], ["M9", 55.000, 466.680], ["M9", 46.360, 466.680], ["M9", 106.840, 466.680]]

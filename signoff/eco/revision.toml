# margilan-sxe halted-series ECO revision
design = "build/eco/src/design.json"

# the ECO layout and the base it starts from; -D eco_layout=FOLDER judges another run
[vars]
eco_layout = "build/eco/flow/results"
base_layout = "build/flow/results"

[files]
synth = "build/eco/synth/margilan_sxe.synth.v"
def = "$eco_layout/final.def"
gds = "$eco_layout/final.gds"

# The ECO is a script on the base revision's routed layout that connects
# spare cells in the metal and via layers alone. It keeps the base's ports,
# pins, pin order, outline, clock tree, placement and every cell and filler
# in its place. The spare flops that it uses were sinks of the tree already.
[frozen]
start = "$base_layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# the specification's ECO limit: at most 300 cells added or moved
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# walk rate of the halted-leg workload
[[goal]]
figure = "bench_legs_walked_per_lane_cycle"
min = 0.99

# memories
[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/rtl/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.v"]


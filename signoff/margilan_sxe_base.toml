# margilan-sxe base revision
design = "design.json"

# the layout under judgement; -D layout=FOLDER judges another run
[vars]
layout = "build/flow/results"

[files]
synth = "build/synth/margilan_sxe.synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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


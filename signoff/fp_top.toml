include = "signoff/fp_top.limits.toml"
design = "designs/fp_top.json"
patience = 4

[files]
synth = "build/fp_top/synth/fp_top.v"
def = "build/fp_top/finish/fp_top.def"
gds = "build/fp_top/finish/fp_top.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fp_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fp_tile"
lef = "build/fp_tile/views/fp_tile.lef"
gds = "build/fp_tile/finish/fp_tile.gds"
lib = { slow = "build/fp_tile/views/fp_tile_ss.lib", fast = "build/fp_tile/views/fp_tile_ff.lib" }

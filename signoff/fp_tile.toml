include = "signoff/fp_tile.limits.toml"
design = "designs/fp_tile.json"

[files]
synth = "build/fp_tile/synth/fp_tile.v"
def = "build/fp_tile/finish/fp_tile.def"
gds = "build/fp_tile/finish/fp_tile.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fp_tile.shift.sdc"]

# tile port budgets: 60% of the period outside on each side
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

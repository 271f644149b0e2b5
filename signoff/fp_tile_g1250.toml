# The tile at the 1.25 GHz speed grade: the layout of signoff/fp_tile.layout.toml,
# the same for both grades, against this grade's limits, with the core clock
# at 800 ps in the functional mode.
include = ["signoff/fp_tile_g1250.limits.toml", "signoff/fp_tile.layout.toml"]
design = "designs/fp_tile_g1250.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/fp_tile.func.sdc"]
vars = { FP_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/fp_tile.shift.sdc"]
vars = { FP_CORE_PERIOD = "800" }

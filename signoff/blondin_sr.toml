include = "signoff/blondin_sr.limits.toml"
design = "design.json"

[files]
synth = "build/blondin_sr/synth/blondin_sr.v"
def = "build/blondin_sr/final.def"
gds = "build/blondin_sr/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

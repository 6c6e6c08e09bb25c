include = "signoff/ce_part.limits.toml"
design = "designs/ce_part.json"

[files]
synth = "build/synth/ce_part/synth.v"
def = "build/flow/ce_part/final.def"
gds = "build/flow/ce_part/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ce_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_part.shift.sdc"]

include = "signoff/ce_top.limits.toml"
design = "designs/ce_top.json"

[files]
synth = "build/synth/ce_top/synth.v"
def = "build/flow/ce_top/final.def"
gds = "build/flow/ce_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_top.shift.sdc"]

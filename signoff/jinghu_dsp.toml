include = "signoff/jinghu_dsp.limits.toml"
design = "designs/jinghu_dsp.json"

[[mode]]
name = "func"
sdc = ["constraints/jinghu_dsp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jinghu_dsp.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

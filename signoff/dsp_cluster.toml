include = "signoff/dsp_cluster.limits.toml"
design = "designs/dsp_cluster.json"

[[mode]]
name = "func"
sdc = ["constraints/dsp_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsp_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

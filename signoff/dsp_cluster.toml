include = ["signoff/dsp_cluster.limits.toml", "signoff/dsp_cluster.900mhz.toml", "signoff/dsp_cluster.common.toml"]
design = "designs/dsp_cluster.json"

# The base layout, built from the frozen RTL.
[files]
synth = "build/dsp_cluster/synth/dsp_cluster.v"
def = "build/dsp_cluster/backend/6_final.def"
gds = "build/dsp_cluster/backend/6_final.gds"

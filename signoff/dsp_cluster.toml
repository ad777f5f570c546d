include = ["signoff/dsp_cluster.limits.toml", "signoff/dsp_cluster.900mhz.toml", "signoff/dsp_cluster.common.toml"]
design = "build/designs/dsp_cluster.json"

# The row product: the frozen RTL with the clip flag's patch (build/src, flow/variant.mk), laid out from its
# synthesis.
[files]
synth = "build/dsp_cluster/synth/dsp_cluster.v"
def = "build/dsp_cluster/backend/6_final.def"
gds = "build/dsp_cluster/backend/6_final.gds"

include = ["signoff/dsp_cluster-par.limits.toml", "signoff/dsp_cluster.par.900mhz.toml", "signoff/dsp_cluster.par.common.toml"]
design = "build/par/designs/dsp_cluster.json"

# The parity derivative: the row product's RTL with the derivative's patch (build/par/src, flow/variant.mk), at
# 900 MHz with the row product's modes and partition budget on the derivative's constraints and SRAMs, laid out
# again in the derivative's own cluster outline (flow/dsp_cluster/par.tcl).
[files]
synth = "build/par/dsp_cluster/synth/dsp_cluster.v"
def = "build/par/dsp_cluster/backend/6_final.def"
gds = "build/par/dsp_cluster/backend/6_final.gds"
